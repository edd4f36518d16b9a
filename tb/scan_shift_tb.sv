// Scan shift testbench

// Seen failing on a bad input: in a copy of the placed netlist with the SCD pin of
// u_regs.g_gain[15].entry[13] (the 100th flop of chain 3) tied to 1'b0, it printed
// "scan_shift: FAIL chain 3 never returns its pattern (stitched length 888)" and exited with 1.

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int LONGEST = 4096;
    localparam int TRAILING = 256;
    localparam real SHIFT_PERIOD_NS = 50.0;

    // tester clock and ports
    logic        shift_clk;
    logic        bunch_rst_n;
    logic        hresetn;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic [15:0] drive_kick;
    logic [11:0] drive_tag;
    logic        drive_valid;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;

    // Both clocks come from the tester at the shift period
    cocoa_exc dut (
        .bunch_clk       (shift_clk),
        .bunch_rst_n     (bunch_rst_n),
        .hclk            (shift_clk),
        .hresetn         (hresetn),
        .filter_kick     (16'd0),
        .filter_tag      (12'd0),
        .filter_valid    (1'b0),
        .filter_position (16'd0),
        .filter_turn     (1'b0),
        .drive_kick      (drive_kick),
        .drive_tag       (drive_tag),
        .drive_valid     (drive_valid),
        .ahb_hsel        (1'b0),
        .ahb_haddr       (13'd0),
        .ahb_htrans      (2'd0),
        .ahb_hwrite      (1'b0),
        .ahb_hsize       (3'd0),
        .ahb_hwdata      (32'd0),
        .ahb_hready      (1'b1),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    int expected_length [CHAINS];
    bit applied [CHAINS][LONGEST + TRAILING];
    bit observed [CHAINS][LONGEST + TRAILING];
    logic [30:0] pattern [CHAINS];
    int cycles;
    int failures;

    // Return the next bit of a chain's PRBS-31 pattern
    function automatic bit next_bit(int chain);
        bit feedback;
        feedback = pattern[chain][30] ^ pattern[chain][27];
        pattern[chain] = {pattern[chain][29:0], feedback};
        return feedback;
    endfunction

    // Return whether the output repeats the input at this delay from the given clock on
    function automatic bit repeats(int chain, int delay, int from);
        for (int cycle = from; cycle < cycles; cycle++) begin
            if (observed[chain][cycle] != applied[chain][cycle - delay]) return 1'b0;
        end
        return 1'b1;
    endfunction

    // Return the delay at which the last clocks repeat the input, or -1
    function automatic int measured_length(int chain);
        for (int delay = 1; delay <= cycles - TRAILING; delay++) begin
            if (repeats(chain, delay, cycles - TRAILING)) return delay;
        end
        return -1;
    endfunction

    initial begin
        int longest;

        // Read the stitched lengths
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string option;
            int length;
            option = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(option, length)) begin
                $fatal(1, "scan_shift: no +length%0d given", chain);
            end
            expected_length[chain] = length;
            if (expected_length[chain] < 1 || expected_length[chain] >= LONGEST) begin
                $fatal(1, "scan_shift: chain %0d length %0d is out of range", chain, expected_length[chain]);
            end
            if (expected_length[chain] > longest) longest = expected_length[chain];
            pattern[chain] = 31'h2AC0_5F31 ^ (31'(chain + 1) << 7);
        end
        cycles = longest + TRAILING;

        // Enter shift mode with both resets released
        shift_clk = 1'b0;
        bunch_rst_n = 1'b1;
        hresetn = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = 8'd0;
        $display("scan_shift: shifting %0d clocks of %.0f ns through %0d chains", cycles, SHIFT_PERIOD_NS, CHAINS);

        // Shift, driving scan_in and sampling scan_out ahead of each rising edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                applied[chain][cycle] = next_bit(chain);
                scan_in[chain] = applied[chain][cycle];
            end
            #(SHIFT_PERIOD_NS / 4.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ($isunknown(scan_out[chain]) && cycle >= expected_length[chain]) begin
                    $display("scan_shift: FAIL chain %0d gives X at clock %0d", chain, cycle);
                    failures++;
                end
                observed[chain][cycle] = scan_out[chain] === 1'b1;
            end
            #(SHIFT_PERIOD_NS / 4.0);
            shift_clk = 1'b1;
            #(SHIFT_PERIOD_NS / 2.0);
            shift_clk = 1'b0;
            if ((cycle + 1) % 500 == 0) $display("scan_shift: %0d clocks shifted", cycle + 1);
        end

        // Compare each chain's output with its input, delayed by the chain's length
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            length = measured_length(chain);
            if (length == expected_length[chain] && repeats(chain, length, length)) begin
                $display("scan_shift: chain %0d returns its pattern after %0d clocks, as stitched", chain, length);
            end else if (length == expected_length[chain]) begin
                $display("scan_shift: FAIL chain %0d loses bits before its last %0d clocks", chain, TRAILING);
                failures++;
            end else if (length < 0) begin
                $display("scan_shift: FAIL chain %0d never returns its pattern (stitched length %0d)",
                         chain, expected_length[chain]);
                failures++;
            end else begin
                $display("scan_shift: FAIL chain %0d returns its pattern after %0d clocks, stitched length %0d",
                         chain, length, expected_length[chain]);
                failures++;
            end
        end

        if (failures != 0) begin
            $fatal(1, "scan_shift: FAIL, %0d faults", failures);
        end
        $display("scan_shift: PASS, %0d chains flushed", CHAINS);
        $finish;
    end

endmodule
