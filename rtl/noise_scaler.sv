// Noise scaler

module noise_scaler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        slot_phase,
    input  logic        restart,

    // word stage, three clocks ahead of the filter sums
    input  logic        in_valid,
    input  logic [11:0] in_slot,
    input  logic [1:0]  in_class,
    input  logic        in_mark,
    input  logic        in_keep,
    input  logic [20:0] sum_blowup,
    input  logic [20:0] sum_gap,

    // turn boundary: the pipeline starts slot 0, with a commit or without
    input  logic        turn_start,
    input  logic        commit_taken,

    // staged class settings
    input  logic [47:0] stg_amp,
    input  logic [2:0]  stg_amp_written,
    input  logic [2:0]  stg_filter,

    // servo
    input  logic [1:0]  servo_class,
    input  logic        servo_pending,
    input  logic [1:0]  servo_pending_class,
    input  logic [15:0] servo_value,
    output logic        servo_taken,
    output logic [15:0] servo_amplitude,

    // noise entry at the input point
    output logic        noise_valid,
    output logic [11:0] noise_slot,
    output logic [1:0]  noise_class,
    output logic [15:0] noise_value,
    output logic        noise_apply,

    // history write-back
    output logic        write_enable,
    output logic [11:0] write_slot,
    output logic        write_ahead,
    output logic [11:0] write_ahead_slot
);

    localparam int SIDE = 3;

    // Carry slot, class and mark beside the filters
    logic [SIDE-1:0] side_load;
    logic [SIDE-1:0] side_pulse_q;
    logic [11:0]     side_slot_in [SIDE];
    logic [11:0]     side_slot_q [SIDE];
    logic [1:0]      side_class_in [SIDE];
    logic [1:0]      side_class_q [SIDE];
    logic [SIDE-1:0] side_mark_in;
    logic [SIDE-1:0] side_mark_q;
    logic [SIDE-1:0] side_keep_in;
    logic [SIDE-1:0] side_keep_q;

    always_comb begin
        side_load[0] = in_valid;
        side_slot_in[0] = in_slot;
        side_class_in[0] = in_class;
        side_mark_in[0] = in_mark;
        side_keep_in[0] = in_keep && !restart;
        for (int k = 1; k < SIDE; k++) begin
            side_load[k] = side_pulse_q[k-1];
            side_slot_in[k] = side_slot_q[k-1];
            side_class_in[k] = side_class_q[k-1];
            side_mark_in[k] = side_mark_q[k-1];
            side_keep_in[k] = side_keep_q[k-1] && !restart;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_pulse_q <= '0;
            side_keep_q <= '0;
        end else begin
            side_pulse_q <= side_load;
            for (int k = 0; k < SIDE; k++) begin
                if (side_load[k]) begin
                    side_keep_q[k] <= side_keep_in[k];
                end else begin
                    side_keep_q[k] <= side_keep_q[k] && !restart;
                end
            end
        end
    end

    for (genvar k = 0; k < SIDE; k++) begin : g_side
        logic        gclk_side;
        logic        mark_q;
        logic [1:0]  class_q;
        logic [11:0] slot_q;

        // The gate stays open in reset, so that the reset value loads even where
        // the reset comes without a falling edge (a simulator's start, for example).
        clock_gate u_cg_side (
            .clk         (clk),
            .enable      (side_load[k] || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (gclk_side)
        );

        always_ff @(posedge gclk_side or negedge rst_n) begin
            if (!rst_n) begin
                mark_q <= 1'b0;
                class_q <= 2'd0;
            end else begin
                mark_q <= side_mark_in[k];
                class_q <= side_class_in[k];
            end
        end

        always_ff @(posedge gclk_side) begin
            slot_q <= side_slot_in[k];
        end

        assign side_mark_q[k] = mark_q;
        assign side_class_q[k] = class_q;
        assign side_slot_q[k] = slot_q;
    end

    // Decide the class amplitudes at the turn boundary: a written amplitude of the
    // commit taken there wins over a pending servo result for the same class. The
    // servo and SERVO_AMPLITUDE read them from the next clock on.
    logic [15:0] next_amp_q [1:3];
    logic        gclk_next;

    assign servo_taken = turn_start && servo_pending;

    // The gate stays open in reset, as the side registers' gates do.
    clock_gate u_cg_next (
        .clk         (clk),
        .enable      ((turn_start && (commit_taken || servo_pending)) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_next)
    );

    always_ff @(posedge gclk_next or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 1; c <= 3; c++) begin
                next_amp_q[c] <= 16'd0;
            end
        end else begin
            for (int c = 1; c <= 3; c++) begin
                if (commit_taken && stg_amp_written[c-1]) begin
                    next_amp_q[c] <= stg_amp[16*(c-1) +: 16];
                end else if (servo_taken && servo_pending_class == 2'(c)) begin
                    next_amp_q[c] <= servo_value;
                end
            end
        end
    end

    assign servo_amplitude = (servo_class == 2'd0) ? 16'd0 : next_amp_q[servo_class];

    // Apply the amplitudes from slot 0 on, and the filter choice with the mark
    localparam int LAST = SIDE - 1;

    logic        sums_ready;
    logic [11:0] side_slot;
    logic [1:0]  side_class;
    logic        side_mark;
    logic        boundary;
    logic [15:0] amp_q [1:3];
    logic [3:1]  filter_q;
    logic        gclk_settings;

    assign sums_ready = side_pulse_q[LAST];
    assign side_slot = side_slot_q[LAST];
    assign side_class = side_class_q[LAST];
    assign side_mark = side_mark_q[LAST];
    assign boundary = sums_ready && side_slot == 12'd0;

    clock_gate u_cg_settings (
        .clk         (clk),
        .enable      (boundary || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_settings)
    );

    always_ff @(posedge gclk_settings or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 1; c <= 3; c++) begin
                amp_q[c] <= 16'd0;
            end
            filter_q <= 3'd0;
        end else begin
            for (int c = 1; c <= 3; c++) begin
                amp_q[c] <= next_amp_q[c];
            end
            if (side_mark) begin
                filter_q <= stg_filter;
            end
        end
    end

    // Take the filter sums
    logic               sum_pulse_q;
    logic signed [20:0] blowup_q;
    logic signed [20:0] gap_q;
    logic [11:0]        sum_slot_q;
    logic [1:0]         sum_class_q;
    logic               sum_mark_q;
    logic               sum_keep_q;
    logic               gclk_sum;

    clock_gate u_cg_sum (
        .clk         (clk),
        .enable      (sums_ready || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_sum)
    );

    always_ff @(posedge gclk_sum or negedge rst_n) begin
        if (!rst_n) begin
            sum_class_q <= 2'd0;
            sum_mark_q <= 1'b0;
        end else begin
            sum_class_q <= side_class;
            sum_mark_q <= side_mark;
        end
    end

    always_ff @(posedge gclk_sum) begin
        blowup_q <= sum_blowup;
        gap_q <= sum_gap;
        sum_slot_q <= side_slot;
    end

    // Select the filter and the amplitude of the class
    logic               select_pulse_q;
    logic signed [20:0] filter_out_q;
    logic [15:0]        amplitude_q;
    logic [11:0]        select_slot_q;
    logic [1:0]         select_class_q;
    logic               select_mark_q;
    logic               select_keep_q;
    logic               gclk_select;
    logic signed [20:0] filter_out;
    logic [15:0]        amplitude;

    always_comb begin
        if (sum_class_q == 2'd0) begin
            filter_out = blowup_q;
            amplitude = 16'd0;
        end else begin
            filter_out = filter_q[sum_class_q] ? gap_q : blowup_q;
            amplitude = amp_q[sum_class_q];
        end
    end

    clock_gate u_cg_select (
        .clk         (clk),
        .enable      (sum_pulse_q || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_select)
    );

    always_ff @(posedge gclk_select or negedge rst_n) begin
        if (!rst_n) begin
            select_class_q <= 2'd0;
            select_mark_q <= 1'b0;
        end else begin
            select_class_q <= sum_class_q;
            select_mark_q <= sum_mark_q;
        end
    end

    always_ff @(posedge gclk_select) begin
        filter_out_q <= filter_out;
        amplitude_q <= amplitude;
        select_slot_q <= sum_slot_q;
    end

    // Multiply by the two amplitude bytes
    logic               product_pulse_q;
    logic signed [29:0] product_low_q;
    logic signed [29:0] product_high_q;
    logic [11:0]        product_slot_q;
    logic [1:0]         product_class_q;
    logic               product_mark_q;
    logic               product_keep_q;
    logic               gclk_product;

    clock_gate u_cg_product (
        .clk         (clk),
        .enable      (select_pulse_q || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_product)
    );

    always_ff @(posedge gclk_product or negedge rst_n) begin
        if (!rst_n) begin
            product_class_q <= 2'd0;
            product_mark_q <= 1'b0;
        end else begin
            product_class_q <= select_class_q;
            product_mark_q <= select_mark_q;
        end
    end

    always_ff @(posedge gclk_product) begin
        product_low_q <= filter_out_q * $signed({1'b0, amplitude_q[7:0]});
        product_high_q <= filter_out_q * $signed({1'b0, amplitude_q[15:8]});
        product_slot_q <= select_slot_q;
    end

    // Round, saturate and present the entry
    logic signed [21:0] rounded;
    logic [15:0]        saturated;
    logic               gclk_entry;

    assign rounded = 22'(((38'(product_high_q) <<< 8) + 38'(product_low_q) + 38'sd32768) >>> 16);

    always_comb begin
        if (rounded > 22'sd32767) begin
            saturated = 16'h7FFF;
        end else if (rounded < -22'sd32768) begin
            saturated = 16'h8000;
        end else begin
            saturated = rounded[15:0];
        end
    end

    clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (product_pulse_q || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_entry)
    );

    always_ff @(posedge gclk_entry or negedge rst_n) begin
        if (!rst_n) begin
            noise_class <= 2'd0;
        end else begin
            noise_class <= product_class_q;
        end
    end

    always_ff @(posedge gclk_entry) begin
        noise_value <= saturated;
        noise_slot <= product_slot_q;
    end

    // Write back a kept gated slot in the clock after its own phase 0, so that
    // a relock anywhere in the slot discards its word along with its noise.
    logic entry_gated_q;
    logic write_back_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_gated_q <= 1'b0;
            write_back_q <= 1'b0;
        end else begin
            entry_gated_q <= product_pulse_q && product_keep_q && product_class_q != 2'd0 && !restart;
            write_back_q <= entry_gated_q && !restart;
        end
    end

    assign write_enable = write_back_q && !restart;
    assign write_slot = noise_slot;

    // The write-back of the next clock, for the history banks' clock gates
    assign write_ahead = entry_gated_q && !restart;
    assign write_ahead_slot = product_pulse_q ? product_slot_q : noise_slot;

    // Hold valid and mark for one phase-0 clock, the mark even on a discarded slot
    logic noise_valid_q;
    logic noise_apply_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_valid_q <= 1'b0;
            noise_apply_q <= 1'b0;
        end else begin
            if (product_pulse_q) begin
                noise_valid_q <= product_keep_q && !restart;
            end else if (!slot_phase) begin
                noise_valid_q <= 1'b0;
            end
            if (product_pulse_q && product_mark_q) begin
                noise_apply_q <= 1'b1;
            end else if (!slot_phase) begin
                noise_apply_q <= 1'b0;
            end
        end
    end

    // The sample that relocks the timer gets no noise
    assign noise_valid = noise_valid_q && !restart;
    assign noise_apply = noise_apply_q;

    // Step the pulses and the kept flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_pulse_q <= 1'b0;
            select_pulse_q <= 1'b0;
            product_pulse_q <= 1'b0;
            sum_keep_q <= 1'b0;
            select_keep_q <= 1'b0;
            product_keep_q <= 1'b0;
        end else begin
            sum_pulse_q <= sums_ready;
            select_pulse_q <= sum_pulse_q;
            product_pulse_q <= select_pulse_q;
            if (sums_ready) begin
                sum_keep_q <= side_keep_q[LAST] && !restart;
            end else begin
                sum_keep_q <= sum_keep_q && !restart;
            end
            if (sum_pulse_q) begin
                select_keep_q <= sum_keep_q && !restart;
            end else begin
                select_keep_q <= select_keep_q && !restart;
            end
            if (select_pulse_q) begin
                product_keep_q <= select_keep_q && !restart;
            end else begin
                product_keep_q <= product_keep_q && !restart;
            end
        end
    end

endmodule
