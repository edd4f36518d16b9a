// Kick delay line

module kick_delay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        slot_phase,
    input  logic        drop,

    // slot at the input registers
    input  logic        in_valid_q,
    input  logic [15:0] in_kick_q,
    input  logic [11:0] in_tag_q,
    input  logic        noise_valid,
    input  logic [11:0] noise_slot,
    input  logic [15:0] noise_value,
    input  logic        noise_apply,
    input  logic [3:0]  stg_delay,

    // delayed slot to the limiter
    output logic        dl_valid,
    output logic [15:0] dl_kick,
    output logic [11:0] dl_tag,
    output logic        dl_noise_valid,
    output logic [11:0] dl_noise_slot,
    output logic [15:0] dl_noise,
    output logic        dl_apply,
    output logic [3:0]  applied_delay
);

    localparam int DEPTH = 15;

    // Decide the delay for the entering slot
    logic       shift;
    logic       apply_load;
    logic       flush;
    logic [3:0] delay;

    assign shift = !slot_phase;
    assign apply_load = shift && noise_apply;
    assign flush = apply_load && (stg_delay != applied_delay);
    assign delay = apply_load ? stg_delay : applied_delay;

    logic gclk_apply;

    // Open the gate during reset too, because a reset that starts low gives a simulator no falling edge.
    clock_gate u_cg_apply (
        .clk(clk),
        .enable(apply_load || !rst_n),
        .test_enable(test_mode),
        .gated_clk(gclk_apply)
    );

    always_ff @(posedge gclk_apply or negedge rst_n) begin
        if (!rst_n) begin
            applied_delay <= 4'd0;
        end else begin
            applied_delay <= stg_delay;
        end
    end

    // Shift the flags, cleared by a flush or a drop
    logic             gclk_flags;
    logic [DEPTH-1:0] valid_q;
    logic [DEPTH-1:0] noise_valid_q;
    logic [DEPTH-1:0] apply_q;
    logic             clear;

    assign clear = flush || drop;

    clock_gate u_cg_flags (
        .clk(clk),
        .enable(shift || drop || !rst_n),
        .test_enable(test_mode),
        .gated_clk(gclk_flags)
    );

    always_ff @(posedge gclk_flags or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
            noise_valid_q <= '0;
            apply_q <= '0;
        end else if (shift) begin
            valid_q <= {valid_q[DEPTH-2:0] & {(DEPTH-1){!clear}}, in_valid_q};
            noise_valid_q <= {noise_valid_q[DEPTH-2:0] & {(DEPTH-1){!clear}}, noise_valid};
            apply_q <= {apply_q[DEPTH-2:0], noise_apply};
        end else begin
            valid_q <= '0;
            noise_valid_q <= '0;
        end
    end

    // Shift the data
    logic        gclk_data;
    logic [15:0] kick_q [DEPTH];
    logic [11:0] tag_q [DEPTH];
    logic [11:0] noise_slot_q [DEPTH];
    logic [15:0] noise_q [DEPTH];

    clock_gate u_cg_data (
        .clk(clk),
        .enable(shift),
        .test_enable(test_mode),
        .gated_clk(gclk_data)
    );

    always_ff @(posedge gclk_data) begin
        kick_q[0] <= in_kick_q;
        tag_q[0] <= in_tag_q;
        noise_slot_q[0] <= noise_slot;
        noise_q[0] <= noise_value;
        for (int i = 1; i < DEPTH; i++) begin
            kick_q[i] <= kick_q[i-1];
            tag_q[i] <= tag_q[i-1];
            noise_slot_q[i] <= noise_slot_q[i-1];
            noise_q[i] <= noise_q[i-1];
        end
    end

    // Read the slot that entered delay slots before
    logic [3:0] tap;

    assign tap = delay - 4'd1;

    always_comb begin
        if (delay == 4'd0) begin
            dl_valid = in_valid_q;
            dl_kick = in_kick_q;
            dl_tag = in_tag_q;
            dl_noise_valid = noise_valid;
            dl_noise_slot = noise_slot;
            dl_noise = noise_value;
            dl_apply = noise_apply;
        end else begin
            dl_valid = valid_q[tap] && !clear;
            dl_kick = kick_q[tap];
            dl_tag = tag_q[tap];
            dl_noise_valid = noise_valid_q[tap] && !clear;
            dl_noise_slot = noise_slot_q[tap];
            dl_noise = noise_q[tap];
            dl_apply = apply_q[tap];
        end
    end

endmodule
