// Mask SRAM wrapper

module sram_1024x8 (
    input  logic       clk,
    input  logic       test_mode,
    input  logic       select,
    input  logic       write,
    input  logic [9:0] address,
    input  logic [7:0] write_data,
    output logic [7:0] read_data
);

    logic [7:0] unused_read_data;

    // Use port 0 only and hold the chip select off in test mode
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (!select || test_mode),
        .web0   (!write),
        .wmask0 (1'b1),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (10'd0),
        .dout1  (unused_read_data)
    );

endmodule
