// Power-up testbench

// Seen failing on a bad input: in a copy of the placed netlist with the D pin of u_limiter.drive_valid tied
// to 1'bx, it printed "power_up: FAIL drive_valid is unknown at clock 3 after its reset" and exited with 1.

`timescale 1ns / 1ps

module power_up_tb;

    localparam real BUNCH_PERIOD_NS = 12.475;
    localparam real FABRIC_PERIOD_NS = 20.0;
    localparam int RESET_CLOCKS = 4;
    localparam int POWER_UP_CLOCKS = 3;
    localparam int RUN_CLOCKS = 1200;
    localparam int REPORTED = 5;

    logic        bunch_clk;
    logic        hclk;
    logic        bunch_rst_n;
    logic        hresetn;
    logic [15:0] drive_kick;
    logic [11:0] drive_tag;
    logic        drive_valid;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [7:0]  scan_out;

    // Functional mode, no samples and an idle bus
    cocoa_exc dut (
        .bunch_clk       (bunch_clk),
        .bunch_rst_n     (bunch_rst_n),
        .hclk            (hclk),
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
        .ahb_hsize       (3'd2),
        .ahb_hwdata      (32'd0),
        .ahb_hready      (1'b1),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    // Clocks, the fabric clock off the bunch clock's grid
    initial begin
        bunch_clk = 1'b0;
        forever #(BUNCH_PERIOD_NS / 2.0) bunch_clk = ~bunch_clk;
    end

    initial begin
        hclk = 1'b0;
        #3.3;
        forever #(FABRIC_PERIOD_NS / 2.0) hclk = ~hclk;
    end

    bit bunch_released;
    bit fabric_released;
    bit bunch_in_reset;
    bit fabric_in_reset;
    int faults;
    int unknown_clocks [string];

    // Count an unknown output, printing the first few
    task automatic unknown(string name, int clock);
        if (!unknown_clocks.exists(name)) unknown_clocks[name] = 0;
        if (unknown_clocks[name] < REPORTED) begin
            $display("power_up: FAIL %s is unknown at clock %0d after its reset", name, clock);
        end
        unknown_clocks[name]++;
        faults++;
    endtask

    // Check the bunch-side outputs in the middle of each bunch clock
    int bunch_clocks;
    always @(negedge bunch_clk) begin
        if (bunch_in_reset && bunch_clocks > 0 && drive_valid !== 1'b0) begin
            $display("power_up: FAIL drive_valid is %b during the bunch reset", drive_valid);
            faults++;
        end
        if (bunch_released) begin
            if ($isunknown(drive_valid)) unknown("drive_valid", bunch_clocks);
            for (int chain = 0; chain < 7; chain++) begin
                if ($isunknown(scan_out[chain])) unknown($sformatf("scan_out[%0d]", chain), bunch_clocks);
            end
        end
        bunch_clocks++;
    end

    // Check the fabric-side outputs in the middle of each fabric clock
    int fabric_clocks;
    always @(negedge hclk) begin
        if (fabric_in_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
            $display("power_up: FAIL ahb_hreadyout %b and ahb_hresp %b during the fabric reset", ahb_hreadyout, ahb_hresp);
            faults++;
        end
        if (fabric_released) begin
            if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", fabric_clocks);
            if ($isunknown(ahb_hresp)) unknown("ahb_hresp", fabric_clocks);
            if ($isunknown(scan_out[7])) unknown("scan_out[7]", fabric_clocks);
        end
        fabric_clocks++;
    end

    // Hold each reset for its minimum length, both asserted at once
    initial begin
        bunch_rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (POWER_UP_CLOCKS) @(posedge hclk);
        #1;
        $display("power_up: both resets asserted at %0t ps, from unknown state", $time);
        bunch_rst_n = 1'b0;
        hresetn = 1'b0;
        bunch_in_reset = 1'b1;
        fabric_in_reset = 1'b1;
        fork
            begin
                bunch_clocks = 0;
                repeat (RESET_CLOCKS) @(posedge bunch_clk);
                #1;
                bunch_rst_n = 1'b1;
                bunch_in_reset = 1'b0;
                bunch_released = 1'b1;
                bunch_clocks = 0;
                $display("power_up: bunch_rst_n released after %0d bunch clocks", RESET_CLOCKS);
            end
            begin
                fabric_clocks = 0;
                repeat (RESET_CLOCKS) @(posedge hclk);
                #1;
                hresetn = 1'b1;
                fabric_in_reset = 1'b0;
                fabric_released = 1'b1;
                fabric_clocks = 0;
                $display("power_up: hresetn released after %0d fabric clocks", RESET_CLOCKS);
            end
        join
    end

    // Run on and report
    initial begin
        wait (bunch_released && fabric_released);
        for (int block = 0; block < RUN_CLOCKS / 200; block++) begin
            repeat (200) @(posedge bunch_clk);
            $display("power_up: %0d bunch clocks after reset, %0d faults", bunch_clocks, faults);
        end
        if (faults != 0) begin
            foreach (unknown_clocks[name]) begin
                $display("power_up: %s unknown in %0d clocks", name, unknown_clocks[name]);
            end
            $fatal(1, "power_up: FAIL, %0d faults", faults);
        end
        $display("power_up: PASS, no control output unknown in %0d bunch clocks after reset", RUN_CLOCKS);
        $finish;
    end

endmodule
