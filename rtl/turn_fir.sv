// Turn FIR filter

module turn_fir #(
    parameter int TAPS = 32
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,
    input  logic                in_valid,
    input  logic                in_mark,
    input  logic [31:0]         in_word,
    input  logic [16*TAPS-1:0]  stg_coef,
    output logic [20:0]         out_sum
);

    localparam int GROUP = 8;
    localparam int GROUPS = (TAPS + GROUP - 1) / GROUP;

    // Register the word, and the coefficients when the mark passes
    logic [TAPS-1:0]    word_q;
    logic [16*TAPS-1:0] coef_q;
    logic               gclk_word;
    logic               gclk_coef;
    logic               word_pulse_q;

    clock_gate u_cg_word (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_mode),
        .gated_clk   (gclk_word)
    );

    // The gate stays open in reset, so that the reset value loads even where
    // the reset comes without a falling edge (a simulator's start, for example).
    clock_gate u_cg_coef (
        .clk         (clk),
        .enable      ((in_valid && in_mark) || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_coef)
    );

    always_ff @(posedge gclk_word) begin
        word_q <= in_word[TAPS-1:0];
    end

    always_ff @(posedge gclk_coef or negedge rst_n) begin
        if (!rst_n) begin
            coef_q <= '0;
        end else begin
            coef_q <= stg_coef;
        end
    end

    // Sum groups of taps, a clear bit adding the inverted coefficient
    logic signed [15:0] term [TAPS];
    logic signed [18:0] group_sum [GROUPS];
    logic [5:0]         clear_bits;

    always_comb begin
        for (int i = 0; i < TAPS; i++) begin
            term[i] = coef_q[16*i +: 16] ^ {16{!word_q[i]}};
        end
        for (int g = 0; g < GROUPS; g++) begin
            group_sum[g] = 19'sd0;
            for (int j = 0; j < GROUP; j++) begin
                if (g * GROUP + j < TAPS) begin
                    group_sum[g] = group_sum[g] + 19'(term[g * GROUP + j]);
                end
            end
        end
    end

    // Count the clear bits, which complete the two's complements
    always_comb begin
        clear_bits = 6'd0;
        for (int i = 0; i < TAPS; i++) begin
            clear_bits = clear_bits + 6'(!word_q[i]);
        end
    end

    logic signed [18:0] group_q [GROUPS];
    logic [5:0]         clear_bits_q;
    logic               gclk_group;
    logic               group_pulse_q;

    clock_gate u_cg_group (
        .clk         (clk),
        .enable      (word_pulse_q),
        .test_enable (test_mode),
        .gated_clk   (gclk_group)
    );

    always_ff @(posedge gclk_group) begin
        group_q <= group_sum;
        clear_bits_q <= clear_bits;
    end

    // Add the groups
    logic signed [20:0] total;
    logic               gclk_sum;

    always_comb begin
        total = 21'(clear_bits_q);
        for (int g = 0; g < GROUPS; g++) begin
            total = total + 21'(group_q[g]);
        end
    end

    clock_gate u_cg_sum (
        .clk         (clk),
        .enable      (group_pulse_q),
        .test_enable (test_mode),
        .gated_clk   (gclk_sum)
    );

    always_ff @(posedge gclk_sum) begin
        out_sum <= total;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_pulse_q <= 1'b0;
            group_pulse_q <= 1'b0;
        end else begin
            word_pulse_q <= in_valid;
            group_pulse_q <= word_pulse_q;
        end
    end

endmodule
