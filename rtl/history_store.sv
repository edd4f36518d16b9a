// History store

module history_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        slot_phase,
    input  logic        restart,

    // look-ahead slot entering the pipeline
    input  logic        start,
    input  logic [11:0] start_slot,
    input  logic        start_mark,

    // slot read of the mask
    output logic        read_valid,
    output logic [11:0] read_slot,
    output logic        read_ahead,
    output logic [11:0] read_ahead_slot,
    input  logic [7:0]  group_classes,

    // noise generator
    output logic        draw,
    output logic        draw_mark,
    input  logic        prbs_bit,

    // new word to the filters
    output logic        word_valid,
    output logic [31:0] word,
    output logic [11:0] word_slot,
    output logic [1:0]  word_class,
    output logic        word_mark,
    output logic        word_keep,

    // write-back when the slot reaches the input point
    input  logic        write_enable,
    input  logic [11:0] write_slot,
    input  logic        write_ahead,
    input  logic [11:0] write_ahead_slot,

    output logic        clear_done
);

    localparam int BANKS = 7;
    localparam int STAGES = 8;
    localparam int READ_STAGE = 5;
    localparam int WRITE_DELAY = 4;

    // Carry each started slot to its read and on to the word stage
    logic [STAGES-1:0] stage_load;
    logic [STAGES-1:0] stage_pulse_q;
    logic [11:0]       stage_slot_in [STAGES];
    logic [11:0]       stage_slot_q [STAGES];
    logic [STAGES-1:0] stage_mark_in;
    logic [STAGES-1:0] stage_mark_q;
    logic [STAGES-1:0] stage_keep_in;
    logic [STAGES-1:0] stage_keep_q;

    always_comb begin
        stage_load[0] = start;
        stage_slot_in[0] = start_slot;
        stage_mark_in[0] = start_mark;
        stage_keep_in[0] = 1'b1;
        for (int k = 1; k < STAGES; k++) begin
            stage_load[k] = stage_pulse_q[k-1];
            stage_slot_in[k] = stage_slot_q[k-1];
            stage_mark_in[k] = stage_mark_q[k-1];
            stage_keep_in[k] = stage_keep_q[k-1] && !restart;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_pulse_q <= '0;
            stage_keep_q <= '0;
        end else begin
            stage_pulse_q <= stage_load;
            for (int k = 0; k < STAGES; k++) begin
                if (stage_load[k]) begin
                    stage_keep_q[k] <= stage_keep_in[k];
                end else begin
                    stage_keep_q[k] <= stage_keep_q[k] && !restart;
                end
            end
        end
    end

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
        logic        gclk_stage;
        logic        mark_q;
        logic [11:0] slot_q;

        // The gate stays open in reset, so that the reset value loads even where
        // the reset comes without a falling edge (a simulator's start, for example).
        clock_gate u_cg_stage (
            .clk         (clk),
            .enable      (stage_load[k] || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (gclk_stage)
        );

        always_ff @(posedge gclk_stage or negedge rst_n) begin
            if (!rst_n) begin
                mark_q <= 1'b0;
            end else begin
                mark_q <= stage_mark_in[k];
            end
        end

        always_ff @(posedge gclk_stage) begin
            slot_q <= stage_slot_in[k];
        end

        assign stage_mark_q[k] = mark_q;
        assign stage_slot_q[k] = slot_q;
    end

    // Issue the slot read
    assign read_valid = stage_pulse_q[READ_STAGE];
    assign read_slot = stage_slot_q[READ_STAGE];

    // The slot read of the next clock, for the macros' clock gates
    assign read_ahead = stage_pulse_q[READ_STAGE-1];
    assign read_ahead_slot = stage_slot_q[READ_STAGE-1];

    // Clear every bank after reset
    logic       clearing_q;
    logic [8:0] clear_address_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing_q <= 1'b1;
            clear_address_q <= 9'd0;
        end else if (clearing_q) begin
            clear_address_q <= clear_address_q + 9'd1;
            if (clear_address_q == 9'd511) begin
                clearing_q <= 1'b0;
            end
        end
    end

    assign clear_done = !clearing_q;

    // Open each bank's clock one clock ahead of its clears, reads and write-backs
    logic             clearing_ahead;
    logic [BANKS-1:0] bank_clock_q;

    assign clearing_ahead = clearing_q && clear_address_q != 9'd511;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_clock_q <= '1;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                bank_clock_q[b] <= clearing_ahead
                    || (read_ahead && read_ahead_slot[11:9] == 3'(b))
                    || (write_ahead && write_ahead_slot[11:9] == 3'(b));
            end
        end
    end

    // Delay the new word to its write-back, one slot per register
    logic [31:0] write_word_q [WRITE_DELAY];
    logic        gclk_write_word;

    clock_gate u_cg_write_word (
        .clk         (clk),
        .enable      (slot_phase),
        .test_enable (test_mode),
        .gated_clk   (gclk_write_word)
    );

    always_ff @(posedge gclk_write_word) begin
        write_word_q[0] <= word;
        for (int k = 1; k < WRITE_DELAY; k++) begin
            write_word_q[k] <= write_word_q[k-1];
        end
    end

    // Drive each bank and register its read data at the macro
    logic [31:0] bank_data_q [BANKS];
    logic [2:0]  read_bank;
    logic [2:0]  write_bank;

    assign read_bank = read_slot[11:9];
    assign write_bank = write_slot[11:9];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic        reading;
        logic        writing;
        logic        select;
        logic        write;
        logic [8:0]  address;
        logic [31:0] write_data;
        logic [31:0] read_data;
        logic        read_issued_q;
        logic        gclk_capture;
        logic [31:0] capture_q;

        // A read and a write-back never share a clock, the read wins if they do
        assign reading = read_valid && read_bank == 3'(b);
        assign writing = write_enable && write_bank == 3'(b) && !reading;
        assign select = clearing_q || reading || writing;
        assign write = clearing_q || writing;

        always_comb begin
            if (clearing_q) begin
                address = clear_address_q;
            end else if (reading) begin
                address = read_slot[8:0];
            end else begin
                address = write_slot[8:0];
            end
        end

        assign write_data = clearing_q ? 32'd0 : write_word_q[WRITE_DELAY-1];

        sram_512x32 u_bank (
            .clk          (clk),
            .test_mode    (test_mode),
            .clock_enable (bank_clock_q[b]),
            .select       (select),
            .write        (write),
            .address      (address),
            .write_data   (write_data),
            .read_data    (read_data)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_issued_q <= 1'b0;
            end else begin
                read_issued_q <= reading && !clearing_q;
            end
        end

        clock_gate u_cg_capture (
            .clk         (clk),
            .enable      (read_issued_q),
            .test_enable (test_mode),
            .gated_clk   (gclk_capture)
        );

        always_ff @(posedge gclk_capture) begin
            capture_q <= read_data;
        end

        assign bank_data_q[b] = capture_q;
    end

    // Select class and old word, draw the new bit
    localparam int LAST = STAGES - 1;

    logic [11:0] slot_last;
    logic [1:0]  slot_class;
    logic        gated;
    logic [31:0] old_word;
    logic [31:0] new_word;

    assign slot_last = stage_slot_q[LAST];
    assign slot_class = group_classes[2*slot_last[1:0] +: 2];
    assign gated = slot_class != 2'd0;
    assign old_word = bank_data_q[slot_last[11:9]];
    assign new_word = gated ? {old_word[30:0], prbs_bit} : old_word;

    assign draw = stage_pulse_q[LAST] && gated;
    assign draw_mark = stage_pulse_q[LAST] && stage_mark_q[LAST];

    // Register the word stage
    logic gclk_word;
    logic word_pulse_q;

    clock_gate u_cg_word (
        .clk         (clk),
        .enable      (stage_pulse_q[LAST] || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_word)
    );

    always_ff @(posedge gclk_word or negedge rst_n) begin
        if (!rst_n) begin
            word_mark <= 1'b0;
            word_class <= 2'd0;
        end else begin
            word_mark <= stage_mark_q[LAST];
            word_class <= slot_class;
        end
    end

    always_ff @(posedge gclk_word) begin
        word <= new_word;
        word_slot <= slot_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_pulse_q <= 1'b0;
            word_keep <= 1'b0;
        end else begin
            word_pulse_q <= stage_pulse_q[LAST];
            if (stage_pulse_q[LAST]) begin
                word_keep <= stage_keep_q[LAST] && !restart;
            end else begin
                word_keep <= word_keep && !restart;
            end
        end
    end

    assign word_valid = word_pulse_q;

endmodule
