// Emittance servo

module emittance_servo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        slot_phase,
    input  logic        turn_close,

    // sample and noise entry at the input point
    input  logic        in_valid_q,
    input  logic [11:0] in_tag_q,
    input  logic [15:0] in_position_q,
    input  logic        noise_valid,
    input  logic [11:0] noise_slot,
    input  logic [1:0]  noise_class,

    // settings
    input  logic        servo_enable,
    input  logic [1:0]  servo_class,
    input  logic [43:0] servo_target,
    input  logic [15:0] servo_step,
    input  logic [15:0] servo_min,
    input  logic [15:0] servo_max,
    input  logic [15:0] servo_amplitude,
    input  logic        servo_taken,

    output logic [43:0] servo_sum,
    output logic        servo_pending,
    output logic [15:0] pending_value,
    output logic [1:0]  pending_class
);

    // Square the position of every counted sample
    logic        counted;
    logic [30:0] square;

    assign counted = in_valid_q
                  && noise_valid
                  && in_tag_q == noise_slot
                  && noise_class == servo_class
                  && servo_class != 2'd0;
    assign square = 31'($signed(in_position_q) * $signed(in_position_q));

    logic [30:0] square_q;
    logic        square_pulse_q;
    logic        close_q;
    logic        close_enable_q;
    logic [1:0]  close_class_q;
    logic        gclk_square;
    logic        gclk_close;

    clock_gate u_cg_square (
        .clk         (clk),
        .enable      (!slot_phase),
        .test_enable (test_mode),
        .gated_clk   (gclk_square)
    );

    always_ff @(posedge gclk_square) begin
        square_q <= counted ? square : 31'd0;
    end

    // The gate stays open in reset, so that the reset value loads even where
    // the reset comes without a falling edge (a simulator's start, for example).
    clock_gate u_cg_close (
        .clk         (clk),
        .enable      (turn_close || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_close)
    );

    // Take every input of the trim in the clock of the close: the class, its
    // amplitude from the latest turn boundary on, enable, step, target and limits.
    // The limits are applied here, and the sum's comparison picks one of three.
    logic [43:0]        target_q;
    logic [15:0]        raised_q;
    logic [15:0]        lowered_q;
    logic [15:0]        present_q;
    logic [16:0]        raised;
    logic signed [17:0] lowered;

    assign raised = 17'(servo_amplitude) + 17'(servo_step);
    assign lowered = $signed(18'(servo_amplitude)) - $signed(18'(servo_step));

    always_ff @(posedge gclk_close or negedge rst_n) begin
        if (!rst_n) begin
            close_enable_q <= 1'b0;
            close_class_q <= 2'd0;
        end else begin
            close_enable_q <= servo_enable && servo_class != 2'd0;
            close_class_q <= servo_class;
        end
    end

    always_ff @(posedge gclk_close) begin
        target_q <= servo_target;
        raised_q <= (raised > 17'(servo_max)) ? servo_max : raised[15:0];
        lowered_q <= (lowered < $signed(18'(servo_min))) ? servo_min : lowered[15:0];
        present_q <= servo_amplitude;
    end

    // Accumulate the turn and close it at slot 0
    logic [43:0] sum_q;
    logic        gclk_sum;
    logic        gclk_closed;

    clock_gate u_cg_sum (
        .clk         (clk),
        .enable      (square_pulse_q || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_sum)
    );

    always_ff @(posedge gclk_sum or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= 44'd0;
        end else if (close_q) begin
            sum_q <= 44'(square_q);
        end else begin
            sum_q <= sum_q + 44'(square_q);
        end
    end

    clock_gate u_cg_closed (
        .clk         (clk),
        .enable      ((square_pulse_q && close_q) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_closed)
    );

    always_ff @(posedge gclk_closed or negedge rst_n) begin
        if (!rst_n) begin
            servo_sum <= 44'd0;
        end else begin
            servo_sum <= sum_q;
        end
    end

    // Compare the closed sum with the target
    logic               compare_pulse_q;
    logic               below_q;
    logic               above_q;
    logic               gclk_compare;

    clock_gate u_cg_compare (
        .clk         (clk),
        .enable      (compare_pulse_q),
        .test_enable (test_mode),
        .gated_clk   (gclk_compare)
    );

    always_ff @(posedge gclk_compare) begin
        below_q <= servo_sum < target_q;
        above_q <= servo_sum > target_q;
    end

    // Pick the result and hold it until a turn boundary takes it
    logic        clamp_pulse_q;
    logic [15:0] trimmed;

    always_comb begin
        if (below_q) begin
            trimmed = raised_q;
        end else if (above_q) begin
            trimmed = lowered_q;
        end else begin
            trimmed = present_q;
        end
    end

    logic result;
    logic gclk_result;

    assign result = clamp_pulse_q && close_enable_q;

    clock_gate u_cg_result (
        .clk         (clk),
        .enable      (result || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_result)
    );

    always_ff @(posedge gclk_result or negedge rst_n) begin
        if (!rst_n) begin
            pending_value <= 16'd0;
            pending_class <= 2'd0;
        end else begin
            pending_value <= trimmed;
            pending_class <= close_class_q;
        end
    end

    // Step the pulses and the pending flag, a new result winning over a take
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_pulse_q <= 1'b0;
            close_q <= 1'b0;
            compare_pulse_q <= 1'b0;
            clamp_pulse_q <= 1'b0;
            servo_pending <= 1'b0;
        end else begin
            square_pulse_q <= !slot_phase;
            close_q <= turn_close;
            compare_pulse_q <= square_pulse_q && close_q;
            clamp_pulse_q <= compare_pulse_q;
            if (result) begin
                servo_pending <= 1'b1;
            end else if (servo_taken) begin
                servo_pending <= 1'b0;
            end
        end
    end

endmodule
