// Cocoa-EXC top-level testbench

module cocoa_exc_tb;

    import cocoa_exc_tb_pkg::*;

    // clocks
    real bunch_period_ns;
    logic bunch_clk;
    logic hclk;
    logic bunch_rst_n;
    logic hresetn;

    initial begin
        if (!$value$plusargs("period_ns=%f", bunch_period_ns)) begin
            bunch_period_ns = 12.475;
        end
        bunch_clk = 1'b0;
        forever begin
            #(bunch_period_ns / 2.0);
            bunch_clk = ~bunch_clk;
        end
    end

    // start the fabric clock off the bunch clock's grid
    initial begin
        hclk = 1'b0;
        #3.3;
        forever begin
            #10.0;
            hclk = ~hclk;
        end
    end

    always @(posedge bunch_clk) begin
        bunch_edges++;
    end

    // device under test
    logic [15:0] filter_kick;
    logic [11:0] filter_tag;
    logic        filter_valid;
    logic [15:0] filter_position;
    logic        filter_turn;
    logic [15:0] drive_kick;
    logic [11:0] drive_tag;
    logic        drive_valid;
    logic        ahb_hsel;
    logic [12:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [7:0]  scan_out;
    logic        driver_start;

    cocoa_exc dut (
        .bunch_clk       (bunch_clk),
        .bunch_rst_n     (bunch_rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .filter_kick     (filter_kick),
        .filter_tag      (filter_tag),
        .filter_valid    (filter_valid),
        .filter_position (filter_position),
        .filter_turn     (filter_turn),
        .drive_kick      (drive_kick),
        .drive_tag       (drive_tag),
        .drive_valid     (drive_valid),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    north_driver u_north (
        .clk      (bunch_clk),
        .start    (driver_start),
        .kick     (filter_kick),
        .tag      (filter_tag),
        .valid    (filter_valid),
        .position (filter_position),
        .turn     (filter_turn)
    );

    south_monitor u_south (
        .clk   (bunch_clk),
        .rst_n (bunch_rst_n),
        .kick  (drive_kick),
        .tag   (drive_tag),
        .valid (drive_valid)
    );

    ahb_manager u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hready    (ahb_hready),
        .hrdata    (ahb_hrdata),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp)
    );

    // resets
    task automatic bunch_clocks(input int count);
        repeat (count) @(posedge bunch_clk);
        #1;
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
        #1;
    endtask

    task automatic pulse_bunch_reset(input int clocks);
        @(posedge bunch_clk);
        #2;
        bunch_rst_n = 1'b0;
        bunch_clocks(clocks);
        bunch_rst_n = 1'b1;
    endtask

    // Hold hresetn for the given cycles and release it one nanosecond after a
    // rising edge, so the next edge is the first cycle after it.
    task automatic assert_hreset(input int cycles, input bit with_bunch);
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        if (with_bunch) begin
            bunch_rst_n = 1'b0;
        end
        hclk_cycles(cycles);
        hresetn = 1'b1;
        if (with_bunch) begin
            bunch_rst_n = 1'b1;
        end
    endtask

    // Present samples for capture at the second and third bunch_clk edges after the
    // release of bunch_rst_n. The synchronizer holds the bunch registers through the
    // second edge, so only the third-edge sample may leave as a kick.
    localparam logic [11:0] LOST_TAG = 12'hA51;
    localparam logic [11:0] TAKEN_TAG = 12'h3C7;

    task automatic probe_release();
        probe_open = 1'b1;
        probe_tags.delete();
        bunch_rst_n = 1'b1;
        bunch_clocks(1);
        u_north.present_probe(LOST_TAG);
        bunch_clocks(1);
        u_north.present_probe(TAKEN_TAG);
        bunch_clocks(1);
        u_north.end_probe();
        fork
            begin
                // close the window before the first kick of the program can leave
                bunch_clocks(6);
                probe_open = 1'b0;
                if (probe_tags.size() != 1 || probe_tags[0] != TAKEN_TAG) begin
                    fail($sformatf("reset release: %0d kicks, tags %p, expected tag 'h%0h only",
                                   probe_tags.size(), probe_tags, TAKEN_TAG));
                end else begin
                    $display("%t reset release: third-edge sample taken, second-edge one lost",
                             $realtime);
                end
            end
        join_none
    endtask

    // bus operations from the case file
    logic [127:0] ops [0:8191];

    function automatic beat_t op_beat(logic [127:0] op);
        beat_t beat;
        beat.kind = int'(op[94:88]);
        beat.address = op[76:64];
        beat.size = op[79:77];
        beat.data = op[63:32];
        beat.waits = int'(op[31:0]);
        return beat;
    endfunction

    task automatic check_outcome(logic [127:0] op, outcome_t outcome);
        int kind;
        logic [12:0] address;
        logic [31:0] data;
        logic [31:0] mask;
        kind = int'(op[94:88]);
        address = op[76:64];
        data = op[63:32];
        mask = op[31:0];
        if (outcome.abandoned) begin
            fail($sformatf("transfer to 0x%0h abandoned", address));
            return;
        end
        case (kind)
            OP_WRITE, OP_READ: begin
                if (outcome.error) begin
                    fail($sformatf("%s 0x%0h size %0d at slot %0d: ERROR, expected OKAY",
                                   kind == OP_WRITE ? "write" : "read", address, op[79:77],
                                   driver_slot));
                end else if (kind == OP_READ && (outcome.read_data & mask) != data) begin
                    fail($sformatf("read 0x%0h at slot %0d: 0x%08h, expected 0x%08h under 0x%08h",
                                   address, driver_slot, outcome.read_data, data, mask));
                end
            end
            OP_WRITE_ERROR, OP_READ_ERROR: begin
                if (!outcome.error) begin
                    fail($sformatf("%s 0x%0h size %0d at slot %0d: OKAY, expected ERROR",
                                   kind == OP_WRITE_ERROR ? "write" : "read", address,
                                   op[79:77], driver_slot));
                end
            end
            default: begin
            end
        endcase
    endtask

    task automatic do_poll(logic [127:0] op);
        logic [31:0] data;
        bit error;
        for (int i = 0; i < 400; i++) begin
            u_ahb.read_value(op[76:64], data, error);
            if (!error && (data & op[31:0]) == op[63:32]) begin
                return;
            end
        end
        fail($sformatf("poll of 0x%0h for 0x%0h timed out at slot %0d", op[76:64], op[63:32],
                       driver_slot));
    endtask

    // bunch reset, then ERROR from the bunch domain in the first cycle after it
    task automatic do_bunch_reset(int clocks);
        beat_t beats[$];
        outcome_t outcomes[$];
        pulse_bunch_reset(clocks);
        beats.push_back(u_ahb.make_beat(OP_READ_ERROR, STATUS, 3'd2, 0, 0));
        beats.push_back(u_ahb.make_beat(OP_READ, ID, 3'd2, 0, 0));
        u_ahb.run(beats, outcomes);
        if (!outcomes[0].error) begin
            fail("STATUS read right after the bunch reset answered OKAY");
        end
        if (outcomes[1].error || outcomes[1].read_data != ID_VALUE) begin
            fail("ID read right after the bunch reset failed");
        end
    endtask

    // fabric reset, then a bunch-domain write in the first cycle after it
    task automatic do_hreset(logic [127:0] op, bit with_bunch);
        outcome_t outcome;
        assert_hreset(int'(op[31:0]), with_bunch);
        if (with_bunch) begin
            beat_t beats[$];
            outcome_t outcomes[$];
            beats.push_back(u_ahb.make_beat(OP_READ_ERROR, STATUS, 3'd2, 0, 0));
            beats.push_back(u_ahb.make_beat(OP_READ, ID, 3'd2, 0, 0));
            u_ahb.run(beats, outcomes, 1);
            if (!outcomes[0].error) begin
                fail("STATUS read right after both resets answered OKAY");
            end
            if (outcomes[1].error || outcomes[1].read_data != ID_VALUE) begin
                fail("ID read right after both resets failed");
            end
        end else begin
            u_ahb.access(OP_WRITE, op[76:64], 3'd2, op[63:32], outcome, 1);
            if (outcome.error || outcome.abandoned) begin
                fail("write in the first cycle after hresetn did not land with OKAY");
            end
        end
    endtask

    // accesses during the clear, and the mask in the first cycle after it
    task automatic do_clear_probe(logic [127:0] op);
        logic [12:0] probed;
        logic [12:0] during [$];
        bit seen_ready;
        int pairs;
        probed = op[76:64];
        pulse_bunch_reset(4);
        during = '{COMMIT, STATUS, RELOCK_COUNT, DELAY, LIMITER, PRBS_SEED, CLASS1,
                   SERVO_CONTROL, SERVO_SUM_LO, GAIN0, COEF0, COEF1 + 13'h14, MASK0,
                   probed};
        foreach (during[i]) begin
            outcome_t outcome;
            u_ahb.access(i % 2 ? OP_WRITE_ERROR : OP_READ_ERROR, during[i], 3'd2,
                         32'hFFFF_FFFF, outcome);
            if (!outcome.error) begin
                fail($sformatf("access to 0x%0h during the clear answered OKAY", during[i]));
            end
        end
        u_ahb.read_check(ID, ID_VALUE);
        u_ahb.read_check(FABRIC_STATUS, 0);

        // Read the status and the mask back to back until the status shows the
        // clear done. A mask read between two not-ready reads must fail, one
        // after a ready read must pass.
        seen_ready = 1'b0;
        pairs = 0;
        while (!seen_ready && pairs < 2000) begin
            beat_t beats[$];
            outcome_t outcomes[$];
            beats.push_back(u_ahb.make_beat(OP_READ, FABRIC_STATUS, 3'd2, 0, 0));
            beats.push_back(u_ahb.make_beat(OP_READ, probed, 3'd2, 0, 0));
            beats.push_back(u_ahb.make_beat(OP_READ, FABRIC_STATUS, 3'd2, 0, 0));
            u_ahb.run(beats, outcomes);
            pairs++;
            if (outcomes[0].read_data[0]) begin
                seen_ready = 1'b1;
                if (outcomes[1].error || outcomes[1].read_data != 0) begin
                    fail($sformatf("mask read right after the clear: %s 0x%0h",
                                   outcomes[1].error ? "ERROR" : "OKAY",
                                   outcomes[1].read_data));
                end
            end else if (!outcomes[2].read_data[0] && !outcomes[1].error) begin
                fail("mask read during the clear answered OKAY");
            end
        end
        if (!seen_ready) begin
            fail("the clear never ended");
        end
        u_ahb.write_check(probed, op[63:32], 0, 0);
        u_ahb.read_check(probed, op[63:32]);
        $display("%t clear probe: ready after %0d status reads", $realtime, pairs);
    endtask

    // Each reset in every cycle of a bridge transfer, at its minimum length
    task automatic do_bridge_sweep();
        localparam logic [31:0] OLD = 32'hA5C3_0F69;
        localparam logic [31:0] NEW = ~OLD;
        logic [31:0] data;
        bit error;
        for (int kind = 0; kind < 3; kind++) begin
            int offsets;
            int landed;
            int failed;
            landed = 0;
            failed = 0;
            offsets = kind == 1 ? 36 : 18;
            for (int offset = 0; offset < offsets; offset++) begin
                outcome_t outcome;
                realtime asserted_at;
                u_ahb.wait_ready();
                u_ahb.write_check(SERVO_TARGET_LO, OLD);
                u_ahb.read_check(SERVO_TARGET_LO, OLD);
                asserted_at = 0;
                fork
                    u_ahb.access(OP_WRITE, SERVO_TARGET_LO, 3'd2, NEW, outcome);
                    begin
                        if (kind == 1) begin
                            @(posedge hclk);
                            repeat (offset) @(posedge bunch_clk);
                            #2;
                            asserted_at = $realtime;
                            bunch_rst_n = 1'b0;
                            bunch_clocks(4);
                            bunch_rst_n = 1'b1;
                        end else begin
                            @(posedge hclk);
                            repeat (offset) @(posedge hclk);
                            #1;
                            asserted_at = $realtime;
                            hresetn = 1'b0;
                            if (kind == 2) begin
                                bunch_rst_n = 1'b0;
                            end
                            u_ahb.write_in_reset(SERVO_STEP, 32'hFACE + offset);
                            hresetn = 1'b1;
                            bunch_rst_n = 1'b1;
                        end
                    end
                join
                if (outcome.error) begin
                    failed++;
                end
                case (kind)
                    0: begin
                        // the write lands whole or not at all
                        u_ahb.read_value(SERVO_TARGET_LO, data, error);
                        if (data == NEW) begin
                            landed++;
                        end
                        if (error || (data != OLD && data != NEW)) begin
                            fail($sformatf("hresetn at cycle %0d: SERVO_TARGET_LO 0x%08h%s",
                                           offset, data, error ? " ERROR" : ""));
                        end
                        if (!outcome.abandoned && !outcome.error && data != NEW) begin
                            fail($sformatf("hresetn at cycle %0d: an OKAY write was lost",
                                           offset));
                        end
                        u_ahb.write_check(SERVO_TARGET_LO, 32'h1234_5678);
                        u_ahb.read_check(SERVO_TARGET_LO, 32'h1234_5678);
                        u_ahb.read_check(SERVO_STEP, 32'h0);
                    end
                    default: begin
                        // nothing survives a bunch reset
                        if (outcome.done_at > asserted_at + 130.0 && !outcome.error) begin
                            fail($sformatf("reset at cycle %0d: transfer OKAY long after it",
                                           offset));
                        end
                        if (outcome.done_at > asserted_at + 130.0 + (kind == 1 ? 0.0 : 80.0)) begin
                            fail($sformatf("reset at cycle %0d: transfer pending %0.1f ns after it",
                                           offset, outcome.done_at - asserted_at));
                        end
                        if (kind == 1) begin
                            u_ahb.read_check(ID, ID_VALUE);
                        end
                        u_ahb.read_error(SERVO_TARGET_LO);
                        u_ahb.wait_ready();
                        u_ahb.read_check(SERVO_TARGET_LO, 32'h0);
                        u_ahb.read_check(SERVO_STEP, 32'h0);
                    end
                endcase
            end
            $display("%t bridge sweep: %s at %0d offsets, %0d writes landed, %0d error responses",
                     $realtime, kind == 0 ? "hresetn" : kind == 1 ? "bunch_rst_n" : "both resets",
                     offsets, landed, failed);
        end
    endtask

    task automatic run_ops(output bit stop_now);
        int index;
        index = 0;
        stop_now = 1'b0;
        forever begin
            logic [127:0] op;
            int kind;
            int unsigned slot;
            real fine_ns;
            op = ops[index];
            kind = int'(op[94:88]);
            slot = op[127:96];
            if (kind == OP_END || kind == 0) begin
                stop_now = op[0];
                return;
            end
            while (driver_slot < slot) begin
                @(posedge hclk);
            end
            if (driver_slot > slot + 24 && kind != OP_POLL) begin
                fail($sformatf("op %0d meant for slot %0d started at slot %0d", index, slot,
                               driver_slot));
            end
            fine_ns = op[87:80];
            #(fine_ns);
            case (kind)
                OP_POLL: begin
                    do_poll(op);
                    index++;
                end
                OP_BUNCH_RESET: begin
                    $display("%t bunch reset at slot %0d", $realtime, driver_slot);
                    do_bunch_reset(int'(op[31:0]));
                    index++;
                end
                OP_HRESET, OP_BOTH_RESET: begin
                    $display("%t %s at slot %0d", $realtime,
                             kind == OP_HRESET ? "hresetn" : "both resets", driver_slot);
                    do_hreset(op, kind == OP_BOTH_RESET);
                    index++;
                end
                OP_CLEAR_PROBE: begin
                    $display("%t clear probe at slot %0d", $realtime, driver_slot);
                    do_clear_probe(op);
                    index++;
                end
                OP_BRIDGE_SWEEP: begin
                    do_bridge_sweep();
                    index++;
                end
                default: begin
                    beat_t beats[$];
                    outcome_t outcomes[$];
                    int first;
                    first = index;
                    beats.push_back(op_beat(op));
                    index++;
                    while (ops[index][95]) begin
                        beats.push_back(op_beat(ops[index]));
                        index++;
                    end
                    u_ahb.run(beats, outcomes);
                    foreach (beats[i]) begin
                        check_outcome(ops[first + i], outcomes[i]);
                    end
                end
            endcase
        end
    endtask

    // test sequence
    initial begin
        string test;
        string cases;
        bit stop_now;
        realtime limit;
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        error_count = 0;
        kicks_checked = 0;
        bunch_edges = 0;
        driver_start = 1'b0;
        bunch_rst_n = 1'b1;
        hresetn = 1'b1;
        for (int i = 0; i < 8192; i++) begin
            ops[i] = 128'h0;
        end
        $readmemh({cases, "/", test, ".ops.hex"}, ops);
        $display("test %s, bunch clock %0.3f ns", test, bunch_period_ns);

        // Run the clocks with both resets released first, so that the
        // synchronized resets rise and then fall. A register on a gated clock
        // takes its reset only from that falling edge, and a two-state start
        // has none. Then release both and start the samples after the
        // synchronizer.
        bunch_clocks(4);
        hclk_cycles(2);
        bunch_rst_n = 1'b0;
        hresetn = 1'b0;
        hclk_cycles(6);
        hresetn = 1'b1;
        bunch_clocks(4);
        probe_release();
        bunch_clocks(1);
        driver_start = 1'b1;

        run_ops(stop_now);
        if (!stop_now) begin
            wait (driver_done);
            bunch_clocks(200);
        end
        u_south.finish();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d errors", error_count);
        end
        $finish;
    end

    // watchdog, 1 ms past the program and at least 5 ms
    initial begin
        realtime limit;
        #1;
        limit = 2.0 * bunch_period_ns * 1ns * program_slots + 1ms;
        if (limit < 5ms) begin
            limit = 5ms;
        end
        #(limit);
        $display("BENCH FAIL");
        $error("watchdog: the run did not end");
        $finish;
    end

endmodule
