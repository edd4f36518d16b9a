// PRBS-31 generator

module prbs_generator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        draw,
    input  logic        mark,
    input  logic [30:0] stg_seed,
    input  logic        stg_seed_written,
    output logic        prbs_bit
);

    localparam int LEAP = 32;

    logic [30:0] state_q;
    logic        seed_load;
    logic [30:0] current;
    logic [30:0] leaped;

    // Start from the written seed when the mark passes
    assign seed_load = mark && stg_seed_written;
    assign current = seed_load ? stg_seed : state_q;

    // Step x^31 + x^28 + 1 through the whole leap
    always_comb begin
        leaped = current;
        for (int step = 0; step < LEAP; step++) begin
            leaped = {leaped[29:0], leaped[30] ^ leaped[27]};
        end
    end

    assign prbs_bit = leaped[0];

    // Advance once for each gated slot
    logic gclk_state;

    // The gate stays open in reset, so that the reset value loads even where
    // the reset comes without a falling edge (a simulator's start, for example).
    clock_gate u_cg_state (
        .clk         (clk),
        .enable      (draw || seed_load || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_state)
    );

    always_ff @(posedge gclk_state or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= 31'd1;
        end else if (draw) begin
            state_q <= leaped;
        end else begin
            state_q <= current;
        end
    end

endmodule
