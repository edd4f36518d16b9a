// History SRAM wrapper

module sram_512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        clock_enable,
    input  logic        select,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] unused_read_data;

    // Clock port 0 only in the clocks that select it, and every clock in test mode
    logic gated_clk;

    clock_gate u_cg_macro (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // The gate is open in every functional clock that selects the macro
    always_ff @(posedge clk) begin
        if (!test_mode && select) begin
            assert (clock_enable);
        end
    end

    // Use port 0 only, hold the chip select off in test mode and port 1's clock low
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (gated_clk),
        .csb0   (!select || test_mode),
        .web0   (!write),
        .wmask0 (4'b1111),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (unused_read_data)
    );

endmodule
