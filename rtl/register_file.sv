// Register file

module register_file #(
    parameter int TAPS = 32
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,

    // bridge
    input  logic                 bus_req,
    input  logic                 bus_write,
    input  logic [12:0]          bus_addr,
    input  logic [31:0]          bus_wdata,
    input  logic [3:0]           bus_strb,
    output logic                 bus_done,
    output logic [31:0]          bus_rdata,
    output logic                 bus_error,

    // staged settings
    output logic [3:0]           stg_delay,
    output logic [4:0]           stg_k,
    output logic [5:0]           stg_s,
    output logic [30:0]          stg_seed,
    output logic                 stg_seed_written,
    output logic [47:0]          stg_amp,
    output logic [2:0]           stg_amp_written,
    output logic [2:0]           stg_filter,
    output logic [511:0]         stg_gain,
    output logic [16*TAPS-1:0]   stg_coef0,
    output logic [16*TAPS-1:0]   stg_coef1,
    output logic                 commit_pending,
    input  logic                 commit_taken,
    input  logic                 commit_done,

    // servo
    output logic                 servo_enable,
    output logic [1:0]           servo_class,
    output logic [43:0]          servo_target,
    output logic [15:0]          servo_step,
    output logic [15:0]          servo_min,
    output logic [15:0]          servo_max,
    input  logic                 servo_pending,
    input  logic [43:0]          servo_sum,
    input  logic [15:0]          servo_amplitude,

    // status and events
    input  logic                 clear_done,
    input  logic                 locked,
    input  logic [3:0]           applied_delay,
    input  logic                 relock_event,
    input  logic                 mismatch_event,

    // mask window
    output logic                 mask_req,
    output logic                 mask_write,
    output logic [9:0]           mask_addr,
    output logic [7:0]           mask_wdata,
    input  logic                 mask_done,
    input  logic [7:0]           mask_rdata
);

    // word offsets
    localparam logic [9:0] WORD_COMMIT          = 10'h010;
    localparam logic [9:0] WORD_STATUS          = 10'h011;
    localparam logic [9:0] WORD_RELOCK_COUNT    = 10'h012;
    localparam logic [9:0] WORD_MISMATCH_COUNT  = 10'h013;
    localparam logic [9:0] WORD_DELAY           = 10'h014;
    localparam logic [9:0] WORD_LIMITER         = 10'h015;
    localparam logic [9:0] WORD_PRBS_SEED       = 10'h016;
    localparam logic [9:0] WORD_CLASS1          = 10'h018;
    localparam logic [9:0] WORD_CLASS2          = 10'h019;
    localparam logic [9:0] WORD_CLASS3          = 10'h01A;
    localparam logic [9:0] WORD_SERVO_CONTROL   = 10'h01C;
    localparam logic [9:0] WORD_SERVO_TARGET_LO = 10'h01D;
    localparam logic [9:0] WORD_SERVO_TARGET_HI = 10'h01E;
    localparam logic [9:0] WORD_SERVO_STEP      = 10'h01F;
    localparam logic [9:0] WORD_SERVO_LIMITS    = 10'h020;
    localparam logic [9:0] WORD_SERVO_SUM_LO    = 10'h021;
    localparam logic [9:0] WORD_SERVO_SUM_HI    = 10'h022;
    localparam logic [9:0] WORD_SERVO_AMPLITUDE = 10'h023;

    localparam logic [4:0] K_LIMIT = 5'd17;

    logic [9:0]  word;
    logic        mask_hit;
    logic        gain_hit;
    logic        coef0_hit;
    logic        coef1_hit;
    logic [4:0]  gain_index;
    logic [5:0]  coef_index;
    logic        register_hit;
    logic        staging_hit;
    logic        access_error;
    logic        write_ok;
    logic        mask_start;
    logic        mask_waiting;
    logic        answer_now;
    logic        commit_busy;
    logic [31:0] wdata_mask;
    logic [31:0] read_data;
    logic        gclk_answer;

    logic        write_commit;
    logic        write_relock_count;
    logic        write_mismatch_count;
    logic        write_delay;
    logic        write_limiter;
    logic        write_seed;
    logic [2:0]  write_class;
    logic        write_servo_control;
    logic        write_target_low;
    logic        write_target_high;
    logic        write_step;
    logic        write_limits;

    logic [15:0] relock_count;
    logic [15:0] mismatch_count;

    // expand the byte lanes
    assign wdata_mask = {{8{bus_strb[3]}}, {8{bus_strb[2]}}, {8{bus_strb[1]}}, {8{bus_strb[0]}}};

    // decode the address
    assign word       = bus_addr[11:2];
    assign mask_hit   = bus_addr[12];
    assign gain_index = word[4:0];
    assign coef_index = word[5:0];
    assign gain_hit   = !mask_hit && word[9:5] == 5'b00010;
    assign coef0_hit  = !mask_hit && word[9:6] == 4'b0010 && 32'(coef_index) < TAPS;
    assign coef1_hit  = !mask_hit && word[9:6] == 4'b0011 && 32'(coef_index) < TAPS;

    always_comb begin
        register_hit = 1'b0;
        staging_hit  = 1'b0;
        if (!mask_hit) begin
            case (word)
                WORD_COMMIT,
                WORD_DELAY,
                WORD_LIMITER,
                WORD_PRBS_SEED,
                WORD_CLASS1,
                WORD_CLASS2,
                WORD_CLASS3: begin
                    register_hit = 1'b1;
                    staging_hit  = 1'b1;
                end
                WORD_STATUS,
                WORD_RELOCK_COUNT,
                WORD_MISMATCH_COUNT,
                WORD_SERVO_CONTROL,
                WORD_SERVO_TARGET_LO,
                WORD_SERVO_TARGET_HI,
                WORD_SERVO_STEP,
                WORD_SERVO_LIMITS,
                WORD_SERVO_SUM_LO,
                WORD_SERVO_SUM_HI,
                WORD_SERVO_AMPLITUDE: begin
                    register_hit = 1'b1;
                end
                default: begin
                    register_hit = 1'b0;
                end
            endcase
        end
        if (gain_hit || coef0_hit || coef1_hit) begin
            register_hit = 1'b1;
            staging_hit  = 1'b1;
        end
    end

    // refuse the access
    assign access_error = !clear_done
                       || !(mask_hit || register_hit)
                       || (bus_write && staging_hit && commit_busy);

    assign write_ok = bus_req && bus_write && !access_error && !mask_hit;

    // form the write enables
    assign write_commit         = write_ok && word == WORD_COMMIT && bus_strb[0] && bus_wdata[0];
    assign write_relock_count   = write_ok && word == WORD_RELOCK_COUNT;
    assign write_mismatch_count = write_ok && word == WORD_MISMATCH_COUNT;
    assign write_delay          = write_ok && word == WORD_DELAY;
    assign write_limiter        = write_ok && word == WORD_LIMITER;
    assign write_seed           = write_ok && word == WORD_PRBS_SEED;
    assign write_class[0]       = write_ok && word == WORD_CLASS1;
    assign write_class[1]       = write_ok && word == WORD_CLASS2;
    assign write_class[2]       = write_ok && word == WORD_CLASS3;
    assign write_servo_control  = write_ok && word == WORD_SERVO_CONTROL;
    assign write_target_low     = write_ok && word == WORD_SERVO_TARGET_LO;
    assign write_target_high    = write_ok && word == WORD_SERVO_TARGET_HI;
    assign write_step           = write_ok && word == WORD_SERVO_STEP;
    assign write_limits         = write_ok && word == WORD_SERVO_LIMITS;

    // track the commit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_busy <= 1'b0;
        end else if (write_commit) begin
            commit_busy <= 1'b1;
        end else if (commit_done) begin
            commit_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
        end else if (write_commit) begin
            commit_pending <= 1'b1;
        end else if (commit_taken) begin
            commit_pending <= 1'b0;
        end
    end

    // record written amplitudes and seed
    // A class write counts as an amplitude write only if it covers a lane
    // of the amplitude field.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stg_seed_written <= 1'b0;
        end else if (write_seed) begin
            stg_seed_written <= 1'b1;
        end else if (commit_done) begin
            stg_seed_written <= 1'b0;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_class
        logic        gclk_class;
        logic [15:0] amplitude;
        logic        filter;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stg_amp_written[c] <= 1'b0;
            end else if (write_class[c] && bus_strb[1:0] != 2'b00) begin
                stg_amp_written[c] <= 1'b1;
            end else if (commit_done) begin
                stg_amp_written[c] <= 1'b0;
            end
        end

        // Open every gate during reset too, because a reset that starts low gives a simulator no falling edge.
        clock_gate u_cg_class (
            .clk         (clk),
            .enable      (write_class[c] || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (gclk_class)
        );

        always_ff @(posedge gclk_class or negedge rst_n) begin
            if (!rst_n) begin
                amplitude <= 16'd0;
                filter    <= 1'b0;
            end else begin
                amplitude <= (amplitude & ~wdata_mask[15:0]) | (bus_wdata[15:0] & wdata_mask[15:0]);
                filter    <= bus_strb[2] ? bus_wdata[16] : filter;
            end
        end

        assign stg_amp[16*c +: 16] = amplitude;
        assign stg_filter[c]       = filter;
    end

    // store the delay
    logic        gclk_delay;

    clock_gate u_cg_delay (
        .clk         (clk),
        .enable      (write_delay || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_delay)
    );

    always_ff @(posedge gclk_delay or negedge rst_n) begin
        if (!rst_n) begin
            stg_delay <= 4'd0;
        end else if (bus_strb[0]) begin
            stg_delay <= bus_wdata[3:0];
        end
    end

    // store the limiter shifts, k held to 17
    logic        gclk_limiter;

    clock_gate u_cg_limiter (
        .clk         (clk),
        .enable      (write_limiter || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_limiter)
    );

    always_ff @(posedge gclk_limiter or negedge rst_n) begin
        if (!rst_n) begin
            stg_k <= 5'd0;
            stg_s <= 6'd0;
        end else begin
            if (bus_strb[0]) begin
                stg_k <= bus_wdata[4:0] > K_LIMIT ? K_LIMIT : bus_wdata[4:0];
            end
            if (bus_strb[1]) begin
                stg_s <= bus_wdata[13:8];
            end
        end
    end

    // store the PRBS seed
    logic        gclk_seed;

    clock_gate u_cg_seed (
        .clk         (clk),
        .enable      (write_seed || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_seed)
    );

    always_ff @(posedge gclk_seed or negedge rst_n) begin
        if (!rst_n) begin
            stg_seed <= 31'd1;
        end else begin
            stg_seed <= (stg_seed & ~wdata_mask[30:0]) | (bus_wdata[30:0] & wdata_mask[30:0]);
        end
    end

    // store the gain table, one gate per entry
    for (genvar j = 0; j < 32; j++) begin : g_gain
        logic        gclk_gain;
        logic [15:0] entry;

        clock_gate u_cg_gain (
            .clk         (clk),
            .enable      (write_ok && gain_hit && gain_index == 5'(j) || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (gclk_gain)
        );

        always_ff @(posedge gclk_gain or negedge rst_n) begin
            if (!rst_n) begin
                entry <= 16'h8000;
            end else begin
                entry <= (entry & ~wdata_mask[15:0]) | (bus_wdata[15:0] & wdata_mask[15:0]);
            end
        end

        assign stg_gain[16*j +: 16] = entry;
    end

    // store the filter coefficients, one gate per entry
    for (genvar i = 0; i < TAPS; i++) begin : g_coef
        logic        gclk_coef0;
        logic        gclk_coef1;
        logic [15:0] entry0;
        logic [15:0] entry1;

        clock_gate u_cg_coef0 (
            .clk         (clk),
            .enable      (write_ok && coef0_hit && coef_index == 6'(i) || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (gclk_coef0)
        );

        clock_gate u_cg_coef1 (
            .clk         (clk),
            .enable      (write_ok && coef1_hit && coef_index == 6'(i) || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (gclk_coef1)
        );

        always_ff @(posedge gclk_coef0 or negedge rst_n) begin
            if (!rst_n) begin
                entry0 <= 16'd0;
            end else begin
                entry0 <= (entry0 & ~wdata_mask[15:0]) | (bus_wdata[15:0] & wdata_mask[15:0]);
            end
        end

        always_ff @(posedge gclk_coef1 or negedge rst_n) begin
            if (!rst_n) begin
                entry1 <= 16'd0;
            end else begin
                entry1 <= (entry1 & ~wdata_mask[15:0]) | (bus_wdata[15:0] & wdata_mask[15:0]);
            end
        end

        assign stg_coef0[16*i +: 16] = entry0;
        assign stg_coef1[16*i +: 16] = entry1;
    end

    // store the servo settings
    logic        gclk_servo_control;
    logic        gclk_target_low;
    logic        gclk_target_high;
    logic        gclk_step;
    logic        gclk_limits;
    logic [31:0] target_low;
    logic [11:0] target_high;

    clock_gate u_cg_servo_control (
        .clk         (clk),
        .enable      (write_servo_control || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_servo_control)
    );

    always_ff @(posedge gclk_servo_control or negedge rst_n) begin
        if (!rst_n) begin
            servo_enable <= 1'b0;
            servo_class  <= 2'd0;
        end else if (bus_strb[0]) begin
            servo_enable <= bus_wdata[0];
            servo_class  <= bus_wdata[5:4];
        end
    end

    clock_gate u_cg_target_low (
        .clk         (clk),
        .enable      (write_target_low || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_target_low)
    );

    always_ff @(posedge gclk_target_low or negedge rst_n) begin
        if (!rst_n) begin
            target_low <= 32'd0;
        end else begin
            target_low <= (target_low & ~wdata_mask) | (bus_wdata & wdata_mask);
        end
    end

    clock_gate u_cg_target_high (
        .clk         (clk),
        .enable      (write_target_high || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_target_high)
    );

    always_ff @(posedge gclk_target_high or negedge rst_n) begin
        if (!rst_n) begin
            target_high <= 12'd0;
        end else begin
            target_high <= (target_high & ~wdata_mask[11:0]) | (bus_wdata[11:0] & wdata_mask[11:0]);
        end
    end

    assign servo_target = {target_high, target_low};

    clock_gate u_cg_step (
        .clk         (clk),
        .enable      (write_step || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_step)
    );

    always_ff @(posedge gclk_step or negedge rst_n) begin
        if (!rst_n) begin
            servo_step <= 16'd0;
        end else begin
            servo_step <= (servo_step & ~wdata_mask[15:0]) | (bus_wdata[15:0] & wdata_mask[15:0]);
        end
    end

    clock_gate u_cg_limits (
        .clk         (clk),
        .enable      (write_limits || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_limits)
    );

    always_ff @(posedge gclk_limits or negedge rst_n) begin
        if (!rst_n) begin
            servo_min <= 16'h0000;
            servo_max <= 16'hFFFF;
        end else begin
            {servo_max, servo_min} <= ({servo_max, servo_min} & ~wdata_mask) | (bus_wdata & wdata_mask);
        end
    end

    // count events, held at full scale
    // A write clears the count, and an event in the same clock counts
    // after the clear.
    logic        gclk_relock;
    logic        gclk_mismatch;

    clock_gate u_cg_relock (
        .clk         (clk),
        .enable      (relock_event || write_relock_count || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_relock)
    );

    always_ff @(posedge gclk_relock or negedge rst_n) begin
        if (!rst_n) begin
            relock_count <= 16'd0;
        end else if (write_relock_count) begin
            relock_count <= {15'd0, relock_event};
        end else if (relock_count != 16'hFFFF) begin
            relock_count <= relock_count + 16'd1;
        end
    end

    clock_gate u_cg_mismatch (
        .clk         (clk),
        .enable      (mismatch_event || write_mismatch_count || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_mismatch)
    );

    always_ff @(posedge gclk_mismatch or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_count <= 16'd0;
        end else if (write_mismatch_count) begin
            mismatch_count <= {15'd0, mismatch_event};
        end else if (mismatch_count != 16'hFFFF) begin
            mismatch_count <= mismatch_count + 16'd1;
        end
    end

    // read the registers
    always_comb begin
        read_data = 32'd0;
        case (word)
            WORD_COMMIT:          read_data = {31'd0, commit_busy};
            WORD_STATUS:          read_data = {20'd0, applied_delay, 4'd0, servo_pending, commit_busy, locked, clear_done};
            WORD_RELOCK_COUNT:    read_data = {16'd0, relock_count};
            WORD_MISMATCH_COUNT:  read_data = {16'd0, mismatch_count};
            WORD_DELAY:           read_data = {28'd0, stg_delay};
            WORD_LIMITER:         read_data = {18'd0, stg_s, 3'd0, stg_k};
            WORD_PRBS_SEED:       read_data = {1'b0, stg_seed};
            WORD_CLASS1:          read_data = {15'd0, stg_filter[0], stg_amp[15:0]};
            WORD_CLASS2:          read_data = {15'd0, stg_filter[1], stg_amp[31:16]};
            WORD_CLASS3:          read_data = {15'd0, stg_filter[2], stg_amp[47:32]};
            WORD_SERVO_CONTROL:   read_data = {26'd0, servo_class, 3'd0, servo_enable};
            WORD_SERVO_TARGET_LO: read_data = servo_target[31:0];
            WORD_SERVO_TARGET_HI: read_data = {20'd0, servo_target[43:32]};
            WORD_SERVO_STEP:      read_data = {16'd0, servo_step};
            WORD_SERVO_LIMITS:    read_data = {servo_max, servo_min};
            WORD_SERVO_SUM_LO:    read_data = servo_sum[31:0];
            WORD_SERVO_SUM_HI:    read_data = {20'd0, servo_sum[43:32]};
            WORD_SERVO_AMPLITUDE: read_data = {16'd0, servo_amplitude};
            default:              read_data = 32'd0;
        endcase
    end

    // Read the tables in a clock of their own
    // The gain and coefficient registers sit beside the units that use them, along most of the strip, so
    // their read selects are registered before the final select to keep that path inside one clock.
    logic        gclk_read;
    logic        answer_q;
    logic        gain_hit_q;
    logic        coef0_hit_q;
    logic        coef1_hit_q;
    logic        error_q;
    logic [15:0] gain_read_q;
    logic [15:0] coef0_read_q;
    logic [15:0] coef1_read_q;
    logic [31:0] misc_read_q;

    clock_gate u_cg_read (
        .clk         (clk),
        .enable      (answer_now),
        .test_enable (test_mode),
        .gated_clk   (gclk_read)
    );

    always_ff @(posedge gclk_read) begin
        gain_hit_q   <= gain_hit;
        coef0_hit_q  <= coef0_hit;
        coef1_hit_q  <= coef1_hit;
        error_q      <= access_error;
        gain_read_q  <= stg_gain[16*gain_index +: 16];
        coef0_read_q <= stg_coef0[16*coef_index +: 16];
        coef1_read_q <= stg_coef1[16*coef_index +: 16];
        misc_read_q  <= read_data;
    end

    // forward mask accesses
    // A write that leaves lane 0 out changes no field, so it is answered
    // at once. The bridge holds the bus fields until the answer.
    assign mask_start = bus_req && mask_hit && !access_error && (!bus_write || bus_strb[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_req     <= 1'b0;
            mask_waiting <= 1'b0;
        end else begin
            mask_req <= mask_start;
            if (mask_start) begin
                mask_waiting <= 1'b1;
            end else if (mask_done) begin
                mask_waiting <= 1'b0;
            end
        end
    end

    assign mask_write = bus_write;
    assign mask_addr  = bus_addr[11:2];
    assign mask_wdata = bus_wdata[7:0];

    // answer the bridge
    assign answer_now = bus_req && !mask_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_q <= 1'b0;
            bus_done <= 1'b0;
        end else begin
            answer_q <= answer_now;
            bus_done <= answer_q || (mask_waiting && mask_done);
        end
    end

    clock_gate u_cg_answer (
        .clk         (clk),
        .enable      (answer_q || (mask_waiting && mask_done)),
        .test_enable (test_mode),
        .gated_clk   (gclk_answer)
    );

    always_ff @(posedge gclk_answer) begin
        if (answer_q) begin
            if (gain_hit_q) begin
                bus_rdata <= {16'd0, gain_read_q};
            end else if (coef0_hit_q) begin
                bus_rdata <= {16'd0, coef0_read_q};
            end else if (coef1_hit_q) begin
                bus_rdata <= {16'd0, coef1_read_q};
            end else begin
                bus_rdata <= misc_read_q;
            end
            bus_error <= error_q;
        end else begin
            bus_rdata <= {24'd0, mask_rdata};
            bus_error <= 1'b0;
        end
    end

    // take the byte offset from the lanes
    logic unused_address_bits;

    assign unused_address_bits = ^bus_addr[1:0];

endmodule
