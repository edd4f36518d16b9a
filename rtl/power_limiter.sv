// Power limiter

module power_limiter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         slot_phase,
    input  logic         drop,

    // delayed slot from the delay line
    input  logic         dl_valid,
    input  logic [15:0]  dl_kick,
    input  logic [11:0]  dl_tag,
    input  logic         dl_noise_valid,
    input  logic [11:0]  dl_noise_slot,
    input  logic [15:0]  dl_noise,
    input  logic         dl_apply,

    // staged settings
    input  logic [511:0] stg_gain,
    input  logic [4:0]   stg_k,
    input  logic [5:0]   stg_s,

    // south edge registers
    output logic [15:0]  drive_kick,
    output logic [11:0]  drive_tag,
    output logic         drive_valid,

    output logic         commit_done,
    output logic         mismatch_event
);

    localparam int ENTRIES = 32;
    localparam int WIDTH = 48;

    // Check the noise tag
    logic        take;
    logic        apply_load;
    logic        tag_match;
    logic [15:0] noise_used;

    assign take = !slot_phase && dl_valid;
    assign apply_load = !slot_phase && dl_apply;
    assign tag_match = dl_noise_valid && (dl_noise_slot == dl_tag);
    assign noise_used = tag_match ? dl_noise : 16'd0;

    // Pass valid, mark and mismatch pulses
    logic entry_valid_q;
    logic product_valid_q;
    logic select_valid_q;
    logic sum_load;

    assign sum_load = select_valid_q && !drop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid_q <= 1'b0;
            product_valid_q <= 1'b0;
            select_valid_q <= 1'b0;
            drive_valid <= 1'b0;
            commit_done <= 1'b0;
            mismatch_event <= 1'b0;
        end else begin
            entry_valid_q <= take;
            product_valid_q <= entry_valid_q && !drop;
            select_valid_q <= product_valid_q && !drop;
            drive_valid <= sum_load;
            commit_done <= apply_load;
            mismatch_event <= take && dl_noise_valid && !tag_match;
        end
    end

    // Load the applied settings with the mark
    logic        gclk_apply;
    logic [15:0] gain_q [ENTRIES];
    logic [4:0]  k_q;
    logic [5:0]  s_q;

    // Open the gate during reset too, because a reset that starts low gives a simulator no falling edge.
    clock_gate u_cg_apply (
        .clk(clk),
        .enable(apply_load || !rst_n),
        .test_enable(test_mode),
        .gated_clk(gclk_apply)
    );

    always_ff @(posedge gclk_apply or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < ENTRIES; j++) begin
                gain_q[j] <= 16'h8000;
            end
            k_q <= 5'd0;
            s_q <= 6'd0;
        end else begin
            for (int j = 0; j < ENTRIES; j++) begin
                gain_q[j] <= stg_gain[16*j +: 16];
            end
            k_q <= stg_k;
            s_q <= stg_s;
        end
    end

    // Register the kick and its noise
    logic        gclk_entry;
    logic [16:0] x_q;
    logic [11:0] entry_tag_q;

    // Keep f_q and n_q although nothing reads them here, because the ECO revision takes its kick from them.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic [15:0] f_q;
    (* keep *) logic [15:0] n_q;
    /* verilator lint_on UNUSEDSIGNAL */

    clock_gate u_cg_entry (
        .clk(clk),
        .enable(take),
        .test_enable(test_mode),
        .gated_clk(gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
        f_q <= dl_kick;
        n_q <= noise_used;
        x_q <= {dl_kick[15], dl_kick} + {noise_used[15], noise_used};
        entry_tag_q <= dl_tag;
    end

    // Form the rounded product for every table entry
    logic        gclk_product;
    logic [17:0] product [ENTRIES];
    logic [17:0] prod_q [ENTRIES];
    logic [11:0] product_tag_q;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_product
        logic signed [32:0] exact;

        assign exact = $signed(x_q) * $signed({1'b0, gain_q[j]}) + 33'sd16384;
        assign product[j] = 18'(exact >>> 15);
    end

    clock_gate u_cg_product (
        .clk(clk),
        .enable(entry_valid_q),
        .test_enable(test_mode),
        .gated_clk(gclk_product)
    );

    always_ff @(posedge gclk_product) begin
        for (int j = 0; j < ENTRIES; j++) begin
            prod_q[j] <= product[j];
        end
        product_tag_q <= entry_tag_q;
    end

    // Resolve the power sum (stage A)
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;
    logic [WIDTH-1:0] power;

    assign power = sum_q + carry_q;

    // Read the index window P >> s, held to 31 when any higher bit is set
    logic [WIDTH-1:0] shift_hot;
    logic [WIDTH-1:0] above_window;
    logic [4:0]       window;
    logic             window_full;
    logic [4:0]       index;

    always_comb begin
        for (int i = 0; i < WIDTH; i++) begin
            shift_hot[i] = (s_q == 6'(i));
            above_window[i] = ({1'b0, s_q} + 7'd5 <= 7'(i));
        end
    end

    always_comb begin
        window = 5'd0;
        for (int i = 0; i < WIDTH; i++) begin
            for (int b = 0; b < 5; b++) begin
                if (i + b < WIDTH) begin
                    window[b] = window[b] | (shift_hot[i] & power[i+b]);
                end
            end
        end
    end

    assign window_full = |(power & above_window);
    assign index = window_full ? 5'd31 : window;

    // Select the product of the indexed entry
    // Keep prod_sel as a net, because the ECO revision adds the feedback kick to it before sel_q.
    (* keep *) logic [17:0] prod_sel;

    assign prod_sel = prod_q[index];

    // Form the leak row from the resolved sum
    logic [WIDTH-1:0] leak_row;

    assign leak_row = ~(power >> k_q);

    logic             gclk_select;
    logic [17:0]      sel_q;
    logic [WIDTH-1:0] power_q;
    logic [WIDTH-1:0] leak_q;
    logic [11:0]      select_tag_q;

    clock_gate u_cg_select (
        .clk(clk),
        .enable(product_valid_q),
        .test_enable(test_mode),
        .gated_clk(gclk_select)
    );

    always_ff @(posedge gclk_select) begin
        sel_q <= prod_sel;
        power_q <= power;
        leak_q <= leak_row;
        select_tag_q <= product_tag_q;
    end

    // Saturate the kick (stage B)
    logic        negative;
    logic        overflow;
    logic [15:0] kick;
    logic [14:0] magnitude;

    assign negative = sel_q[17];
    assign overflow = (sel_q[17] != sel_q[16]) || (sel_q[17] != sel_q[15]);
    assign kick = overflow ? {negative, {15{!negative}}} : sel_q[15:0];

    // A negative kick is squared as m^2 + 2m + 1 with m = ~y, which avoids negating it.
    assign magnitude = (sel_q[14:0] ^ {15{negative}}) | {15{overflow}};

    // Lay out the rows of P + ~(P >> k) + 1 + y^2
    logic [WIDTH-1:0] row [11];

    always_comb begin
        for (int r = 0; r < 11; r++) begin
            row[r] = '0;
        end

        row[0] = power_q;
        row[1] = leak_q;

        for (int i = 0; i < 15; i++) begin
            row[2][2*i] = magnitude[i];
        end

        // Pair cross rows i and i + 7 in one row, because their bits never overlap
        for (int i = 0; i < 14; i++) begin
            for (int j = i + 1; j < 15; j++) begin
                row[3 + (i % 7)][i+j+1] = magnitude[i] & magnitude[j];
            end
        end

        // Complete the leak's two's complement in the free bit 0 of the first cross row
        row[3][0] = 1'b1;

        row[10][15:0] = negative ? {magnitude, 1'b1} : 16'd0;
    end

    // Compress the rows into carry-save form
    function automatic logic [WIDTH-1:0] csa_sum(
        input logic [WIDTH-1:0] a,
        input logic [WIDTH-1:0] b,
        input logic [WIDTH-1:0] c
    );
        return a ^ b ^ c;
    endfunction

    function automatic logic [WIDTH-1:0] csa_carry(
        input logic [WIDTH-1:0] a,
        input logic [WIDTH-1:0] b,
        input logic [WIDTH-1:0] c
    );
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [WIDTH-1:0] level1 [6];
    logic [WIDTH-1:0] level2 [4];
    logic [WIDTH-1:0] level3 [4];
    logic [WIDTH-1:0] level4 [2];
    logic [WIDTH-1:0] sum_next;
    logic [WIDTH-1:0] carry_next;

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            level1[2*t] = csa_sum(row[2+3*t], row[3+3*t], row[4+3*t]);
            level1[2*t+1] = csa_carry(row[2+3*t], row[3+3*t], row[4+3*t]);
        end

        level2[0] = csa_sum(level1[0], level1[1], level1[2]);
        level2[1] = csa_carry(level1[0], level1[1], level1[2]);
        level2[2] = csa_sum(level1[3], level1[4], level1[5]);
        level2[3] = csa_carry(level1[3], level1[4], level1[5]);

        level3[0] = csa_sum(level2[0], level2[1], level2[2]);
        level3[1] = csa_carry(level2[0], level2[1], level2[2]);
        level3[2] = csa_sum(level2[3], row[0], row[1]);
        level3[3] = csa_carry(level2[3], row[0], row[1]);

        level4[0] = csa_sum(level3[0], level3[1], level3[2]);
        level4[1] = csa_carry(level3[0], level3[1], level3[2]);

        sum_next = csa_sum(level4[0], level4[1], level3[3]);
        carry_next = csa_carry(level4[0], level4[1], level3[3]);
    end

    // Hold the power sum and the south registers
    logic gclk_sum;

    clock_gate u_cg_sum (
        .clk(clk),
        .enable(sum_load || !rst_n),
        .test_enable(test_mode),
        .gated_clk(gclk_sum)
    );

    always_ff @(posedge gclk_sum or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= '0;
            carry_q <= '0;
            drive_kick <= 16'd0;
            drive_tag <= 12'd0;
        end else begin
            sum_q <= sum_next;
            carry_q <= carry_next;
            drive_kick <= kick;
            drive_tag <= select_tag_q;
        end
    end

endmodule
