// South-edge kick monitor

module south_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] kick,
    input  logic [11:0] tag,
    input  logic        valid
);

    import cocoa_exc_tb_pkg::*;

    localparam int RECORDS = 262144;

    logic [31:0] expected [0:RECORDS-1];
    int unsigned expected_count;
    int unsigned next_record;
    int unsigned mismatches;
    logic        last_valid;
    logic [15:0] last_kick;
    logic [11:0] last_tag;
    int unsigned clocks_out_of_reset;
    int          delay;
    bit          armed;

    // measured window of the workload
    longint unsigned first_edge;
    longint unsigned last_edge;
    int unsigned     first_kick;
    int unsigned     last_kick_number;
    int              first_latency;
    bit              window_open;
    bit              window_closed;
    bit              latency_constant;

    initial begin
        string test;
        string cases;
        string path;
        for (int i = 0; i < RECORDS; i++) begin
            expected[i] = 32'h0;
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        path = {cases, "/", test, ".kick.hex"};
        $readmemh(path, expected);
        expected_count = expected[0];
        next_record = 1;
        mismatches = 0;
        last_valid = 1'b0;
        window_open = 1'b0;
        window_closed = 1'b0;
        latency_constant = 1'b1;
        clocks_out_of_reset = 0;
        armed = 1'b0;
        delay = 0;
        $display("south monitor: %s, %0d records", path, expected_count);
    end

    function automatic bit record_matches(logic [31:0] record, logic [31:0] alternative,
                                   logic [11:0] actual_tag, logic [15:0] actual_kick);
        if (record[27:16] != actual_tag) begin
            return 1'b0;
        end
        if ((record[31:28] & FLAG_ANY) != 0) begin
            return 1'b1;
        end
        if (record[15:0] == actual_kick) begin
            return 1'b1;
        end
        return (record[31:28] & FLAG_ALTERNATIVE) != 0 && alternative[15:0] == actual_kick;
    endfunction

    function automatic int unsigned record_size(logic [31:0] record);
        return record[31:28] != FLAG_DELAY && (record[31:28] & FLAG_ALTERNATIVE) != 0 ? 2 : 1;
    endfunction

    // Find the capture of a sample by its tag; samples dropped on the way
    // are passed over.
    function automatic int latency_of(logic [11:0] actual_tag);
        capture_t capture;
        while (captures.size() > 0) begin
            capture = captures.pop_front();
            if (capture.tag == actual_tag) begin
                return int'(bunch_edges - capture.edge_number);
            end
        end
        return -1;
    endfunction

    // compare one output kick with the expected stream
    task automatic check_kick(logic [11:0] actual_tag, logic [15:0] actual_kick);
        logic [31:0] record;
        int latency;
        latency = latency_of(actual_tag);
        forever begin
            if (next_record <= expected_count && expected[next_record][31:28] == FLAG_DELAY) begin
                delay = int'(expected[next_record][3:0]);
                next_record++;
                continue;
            end
            if (next_record > expected_count) begin
                fail($sformatf("unexpected kick tag %0d kick %0d at edge %0d", actual_tag,
                               $signed(actual_kick), bunch_edges));
                mismatches++;
                return;
            end
            record = expected[next_record];
            if (record_matches(record, expected[next_record + 1], actual_tag, actual_kick)) begin
                break;
            end
            if ((record[31:28] & FLAG_DROPPABLE) != 0) begin
                next_record += record_size(record);
                continue;
            end
            fail($sformatf("kick %0d: expected tag %0d kick %0d, got tag %0d kick %0d at edge %0d, latency %0d",
                           next_record - 1, record[27:16], $signed(record[15:0]), actual_tag,
                           $signed(actual_kick), bunch_edges, latency));
            mismatches++;
            break;
        end
        kicks_checked++;
        if ((record[31:28] & FLAG_ANY) == 0 && latency != 4 + 2 * delay) begin
            fail($sformatf("kick %0d, tag %0d: latency %0d clocks, expected %0d at delay %0d",
                           next_record - 1, actual_tag, latency, 4 + 2 * delay, delay));
            mismatches++;
        end
        if ((record[31:28] & FLAG_MEASURE) != 0) begin
            if (!window_open) begin
                window_open = 1'b1;
                first_edge = bunch_edges;
                first_kick = kicks_checked;
                first_latency = latency;
            end else begin
                window_closed = 1'b1;
                last_edge = bunch_edges;
                last_kick_number = kicks_checked;
            end
        end
        if (window_open && !window_closed && latency != first_latency) begin
            latency_constant = 1'b0;
        end
        next_record += record_size(record);
    endtask

    // Check every clock at mid-cycle, when the outputs are settled. Nothing
    // is judged before the first bunch reset, since a netlist starts from a
    // random state.
    always @(negedge clk) begin
        if (!rst_n) begin
            armed = 1'b1;
        end
        if (!armed) begin
            last_valid = 1'b0;
        end else if (!rst_n) begin
            clocks_out_of_reset = 0;
            if (valid) begin
                fail("drive_valid high during the bunch reset");
            end
        end else begin
            clocks_out_of_reset++;
        end
        if (armed && valid && last_valid) begin
            fail("drive_valid high in two adjacent clocks");
        end
        if (armed && !valid && clocks_out_of_reset > 4
            && (kick !== last_kick || tag !== last_tag)) begin
            fail($sformatf("drive_kick or drive_tag changed between kicks at edge %0d",
                           bunch_edges));
        end
        if (armed && valid && rst_n && probe_open) begin
            probe_tags.push_back(tag);
        end else if (armed && valid && rst_n && mismatches < 20) begin
            check_kick(tag, kick);
        end
        last_valid = valid;
        last_kick = kick;
        last_tag = tag;
    end

    // all expected kicks seen, and the workload's figures
    task automatic finish();
        int unsigned missing;
        logic [31:0] record;
        missing = 0;
        while (next_record <= expected_count) begin
            record = expected[next_record];
            if (record[31:28] != FLAG_DELAY && (record[31:28] & FLAG_DROPPABLE) == 0) begin
                if (missing < 5) begin
                    fail($sformatf("kick %0d never left: tag %0d kick %0d", next_record - 1,
                                   record[27:16], $signed(record[15:0])));
                end
                missing++;
            end
            next_record += record_size(record);
        end
        if (missing != 0) begin
            fail($sformatf("%0d expected kicks missing", missing));
        end
        $display("south monitor: %0d kicks checked, %0d mismatches", kicks_checked, mismatches);
        if (window_open) begin
            if (!window_closed) begin
                fail("measured window never closed");
            end else begin
                $display("FIGURE clocks_per_kick %0.3f",
                         real'(last_edge - first_edge) / real'(last_kick_number - first_kick));
                $display("FIGURE kick_latency_clocks %0d", first_latency);
                if (!latency_constant) begin
                    fail("kick latency varies inside the measured window");
                end
            end
        end
    endtask

endmodule
