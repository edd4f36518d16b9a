// AHB-Lite manager tasks

module ahb_manager (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [12:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    import cocoa_exc_tb_pkg::*;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;

    // another subordinate's data phase drives hready instead of ours
    logic other_phase;
    logic other_ready;
    assign hready = other_phase ? other_ready : hreadyout;

    initial begin
        hsel = 1'b0;
        haddr = 13'h0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = 32'h0;
        other_phase = 1'b0;
        other_ready = 1'b1;
    end

    // ERROR is exactly two cycles, and the bus is quiet in reset. Nothing is
    // judged before the first hresetn, since a netlist starts at random.
    logic previous_hresp;
    logic previous_hreadyout;
    bit   armed;
    initial begin
        previous_hresp = 1'b0;
        previous_hreadyout = 1'b1;
        armed = 1'b0;
    end
    always @(negedge hclk) begin
        if (!hresetn) begin
            armed = 1'b1;
        end
        if (!hresetn) begin
            if (!hreadyout || hresp) begin
                fail("AHB outputs not idle during hresetn");
            end
        end else if (armed) begin
            if (hresp && hreadyout && !(previous_hresp && !previous_hreadyout)) begin
                fail("ERROR response without its first cycle");
            end
            if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout)) begin
                fail("ERROR response without its second cycle");
            end
            if (!hresp && !hreadyout && previous_hresp && !previous_hreadyout) begin
                fail("ERROR response cut short");
            end
        end
        previous_hresp = hresp;
        previous_hreadyout = hreadyout;
    end

    function automatic beat_t make_beat(int kind, logic [12:0] address, logic [2:0] size,
                                        logic [31:0] data, int waits);
        beat_t beat;
        beat.kind = kind;
        beat.address = address;
        beat.size = size;
        beat.data = data;
        beat.waits = waits;
        return beat;
    endfunction

    function automatic bit is_transfer(int kind);
        return kind == OP_WRITE || kind == OP_WRITE_ERROR || kind == OP_READ
               || kind == OP_READ_ERROR || kind == OP_POLL;
    endfunction

    function automatic bit is_write(int kind);
        return kind == OP_WRITE || kind == OP_WRITE_ERROR;
    endfunction

    // Run beats back to back. The address phase of a beat overlaps the data
    // phase of the one before. With now set, the first address phase is
    // driven at once, else after the next rising edge.
    task automatic run(input beat_t beats[$], output outcome_t outcomes[$], input bit now = 0);
        int address_beat;
        int data_beat;
        int waited;
        int other_left;
        bit first_error_cycle;
        outcome_t outcome;
        outcomes.delete();
        address_beat = 0;
        data_beat = -1;
        waited = 0;
        other_left = 0;
        if (!now) begin
            @(posedge hclk);
            #1;
        end
        forever begin
            // drive the address phase, and the write data of the data phase
            if (address_beat < beats.size()) begin
                beat_t beat;
                beat = beats[address_beat];
                hsel = beat.kind != OP_OTHER;
                haddr = beat.address;
                hsize = beat.size;
                hwrite = is_write(beat.kind) || beat.kind == OP_BUSY;
                if (beat.kind == OP_IDLE) begin
                    htrans = IDLE;
                end else if (beat.kind == OP_BUSY) begin
                    htrans = BUSY;
                end else if (address_beat > 0 && beats[address_beat - 1].kind == OP_BUSY) begin
                    htrans = SEQ;
                end else begin
                    htrans = NONSEQ;
                end
            end else begin
                hsel = 1'b0;
                htrans = IDLE;
                hwrite = 1'b0;
            end
            if (data_beat >= 0) begin
                hwdata = beats[data_beat].data;
            end

            // look at the response in the middle of the cycle
            @(negedge hclk);
            if (!hresetn) begin
                hsel = 1'b0;
                htrans = IDLE;
                other_phase = 1'b0;
                while (outcomes.size() < beats.size()) begin
                    outcome.abandoned = 1'b1;
                    outcome.error = 1'b0;
                    outcome.read_data = 32'h0;
                    outcome.wait_cycles = waited;
                    outcome.done_at = $realtime;
                    outcomes.push_back(outcome);
                end
                return;
            end
            if (data_beat >= 0 && hready) begin
                outcome.abandoned = 1'b0;
                outcome.error = other_phase ? 1'b0 : hresp;
                outcome.read_data = hrdata;
                outcome.wait_cycles = waited;
                outcome.done_at = $realtime;
                if (!is_transfer(beats[data_beat].kind) && beats[data_beat].kind != OP_OTHER
                    && (waited != 0 || hresp)) begin
                    fail($sformatf("IDLE or BUSY beat to 0x%0h not answered OKAY at once",
                                   beats[data_beat].address));
                end
                outcomes.push_back(outcome);
            end
            if (data_beat < 0 || hready) begin
                waited = 0;
                data_beat = address_beat < beats.size() ? address_beat : -1;
                if (address_beat < beats.size()) begin
                    address_beat++;
                end
            end else begin
                waited++;
                if (waited > 200) begin
                    fail($sformatf("transfer to 0x%0h never completes",
                                   beats[data_beat].address));
                    return;
                end
            end
            if (data_beat < 0 && address_beat >= beats.size()) begin
                @(posedge hclk);
                #1;
                hsel = 1'b0;
                htrans = IDLE;
                hwrite = 1'b0;
                other_phase = 1'b0;
                return;
            end

            // another subordinate's data phase, with its own wait states
            @(posedge hclk);
            #1;
            if (data_beat >= 0 && beats[data_beat].kind == OP_OTHER) begin
                if (!other_phase) begin
                    other_left = beats[data_beat].waits;
                end
                other_phase = 1'b1;
                other_ready = other_left == 0;
                if (other_left > 0) begin
                    other_left--;
                end
            end else begin
                other_phase = 1'b0;
                other_ready = 1'b1;
            end
        end
    endtask

    // Present a write while hresetn is low, which must never land, and hold
    // the reset for four cycles in all
    task automatic write_in_reset(input logic [12:0] address, input logic [31:0] data);
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        haddr = address;
        hsize = 3'd2;
        hwrite = 1'b1;
        htrans = NONSEQ;
        @(posedge hclk);
        #1;
        hwdata = data;
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        @(posedge hclk);
        #1;
    endtask

    // single transfers
    task automatic access(input int kind, input logic [12:0] address, input logic [2:0] size,
                          input logic [31:0] data, output outcome_t outcome,
                          input bit now = 0);
        beat_t beats[$];
        outcome_t outcomes[$];
        beats.push_back(make_beat(kind, address, size, data, 0));
        run(beats, outcomes, now);
        outcome = outcomes[0];
    endtask

    task automatic write_check(input logic [12:0] address, input logic [31:0] data,
                               input bit expect_error = 0, input bit now = 0);
        outcome_t outcome;
        access(expect_error ? OP_WRITE_ERROR : OP_WRITE, address, 3'd2, data, outcome, now);
        if (outcome.abandoned || outcome.error != expect_error) begin
            fail($sformatf("write 0x%0h to 0x%0h: %s, expected %s", data, address,
                           outcome.abandoned ? "abandoned" : outcome.error ? "ERROR" : "OKAY",
                           expect_error ? "ERROR" : "OKAY"));
        end
    endtask

    task automatic read_check(input logic [12:0] address, input logic [31:0] data,
                              input logic [31:0] mask = 32'hFFFFFFFF, input bit now = 0);
        outcome_t outcome;
        access(OP_READ, address, 3'd2, 32'h0, outcome, now);
        if (outcome.abandoned || outcome.error) begin
            fail($sformatf("read of 0x%0h: %s", address,
                           outcome.abandoned ? "abandoned" : "ERROR"));
        end else if ((outcome.read_data & mask) != (data & mask)) begin
            fail($sformatf("read of 0x%0h: 0x%08h, expected 0x%08h under 0x%08h", address,
                           outcome.read_data, data, mask));
        end
    endtask

    task automatic read_error(input logic [12:0] address, input bit now = 0);
        outcome_t outcome;
        access(OP_READ_ERROR, address, 3'd2, 32'h0, outcome, now);
        if (!outcome.error) begin
            fail($sformatf("read of 0x%0h: OKAY, expected ERROR", address));
        end
    endtask

    task automatic read_value(input logic [12:0] address, output logic [31:0] data,
                              output bit error);
        outcome_t outcome;
        access(OP_READ, address, 3'd2, 32'h0, outcome);
        data = outcome.read_data;
        error = outcome.error;
    endtask

    task automatic wait_ready(input int limit = 2000);
        logic [31:0] data;
        bit error;
        for (int i = 0; i < limit; i++) begin
            read_value(FABRIC_STATUS, data, error);
            if (!error && data[0]) begin
                return;
            end
        end
        fail("FABRIC_STATUS.bunch_ready never rose");
    endtask

endmodule
