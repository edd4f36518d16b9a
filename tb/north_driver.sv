// North-edge sample driver

module north_driver (
    input  logic        clk,
    input  logic        start,
    output logic [15:0] kick,
    output logic [11:0] tag,
    output logic        valid,
    output logic [15:0] position,
    output logic        turn
);

    import cocoa_exc_tb_pkg::*;

    logic [63:0] program_words [0:4095];
    logic [31:0] state;
    int unsigned total_slots;

    initial begin
        string test;
        string cases;
        string path;
        int index;

        kick = 16'h0;
        tag = 12'h0;
        valid = 1'b0;
        position = 16'h0;
        turn = 1'b0;
        driver_slot = 0;
        driver_done = 1'b0;
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        path = {cases, "/", test, ".prog.hex"};
        for (index = 0; index < 4096; index++) begin
            program_words[index] = 64'h0;
        end
        $readmemh(path, program_words);
        // the first word is the stimulus seed, then one word a run
        state = program_words[0][31:0];
        total_slots = 0;
        for (index = 1; index < 4096 && program_words[index] != 64'h0; index++) begin
            total_slots += int'(program_words[index][63:52]);
        end
        program_slots = total_slots;
        $display("north driver: %s, %0d runs, %0d slots", path, index - 1, total_slots);

        wait (start);
        for (index = 1; index < 4096 && program_words[index] != 64'h0; index++) begin
            play_run(program_words[index]);
        end
        driver_done = 1'b1;
        $display("%t north driver: program done after %0d slots", $realtime, driver_slot);
    end

    task automatic next_clock();
        @(posedge clk);
        #1;
    endtask

    // Hold a probe sample of kick 0 until end_probe
    task automatic present_probe(input logic [11:0] probe_tag);
        kick = 16'h0;
        position = 16'h0;
        tag = probe_tag;
        turn = 1'b0;
        valid = 1'b1;
    endtask

    task automatic end_probe();
        valid = 1'b0;
        tag = 12'h0;
    endtask

    task automatic play_run(input logic [63:0] word);
        int slots;
        int every;
        int mode;
        int shift;
        logic [11:0] first_tag;
        logic [15:0] constant;
        slots = int'(word[63:52]);
        first_tag = word[51:40];
        every = int'(word[39:36]);
        mode = int'(word[35:31]);
        shift = int'(word[30:27]);
        constant = word[15:0];

        // one clock late moves the slot phase
        if (word[26]) begin
            next_clock();
        end

        for (int i = 0; i < slots; i++) begin
            next_clock();
            if (every != 0 && i % every == 0) begin
                state = xorshift32(state);
                kick = stimulus_kick(state, mode, constant);
                position = stimulus_position(state, shift);
                tag = first_tag + 12'(i);
                turn = (word[25] && i == 0) || word[24];
                valid = 1'b1;
                captures.push_back('{tag: tag, edge_number: bunch_edges + 1});
            end else begin
                valid = 1'b0;
                kick = ~kick;
                turn = 1'b1;
            end
            next_clock();
            valid = 1'b0;
            turn = 1'b0;
            kick = 16'h5A5A;
            tag = ~tag;
            position = ~position;
            driver_slot++;
            if (driver_slot % 3564 == 0) begin
                $display("%t progress: slot %0d, %0d kicks checked", $realtime, driver_slot,
                         kicks_checked);
            end
        end
    endtask

endmodule
