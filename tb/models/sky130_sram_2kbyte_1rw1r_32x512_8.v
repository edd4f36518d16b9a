// Quiet SRAM model for simulation

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  clk0,
    input  csb0,
    input  web0,
    input  [3:0] wmask0,
    input  [8:0] addr0,
    input  [31:0] din0,
    output reg [31:0] dout0,
    input  clk1,
    input  csb1,
    input  [8:0] addr1,
    output reg [31:0] dout1
);

    reg [31:0] mem [0:511];
    reg csb0_reg;
    reg web0_reg;
    reg [3:0] wmask0_reg;
    reg [8:0] addr0_reg;
    reg [31:0] din0_reg;
    reg csb1_reg;
    reg [8:0] addr1_reg;
    integer lane;

    // Register the inputs at the rising edge, and drop the old read data
    // shortly after it, as the kit's model does
    always @(posedge clk0) begin
        csb0_reg = csb0;
        web0_reg = web0;
        wmask0_reg = wmask0;
        addr0_reg = addr0;
        din0_reg = din0;
        #1 dout0 = {32{1'bx}};
    end

    always @(posedge clk1) begin
        csb1_reg = csb1;
        addr1_reg = addr1;
        #1 dout1 = {32{1'bx}};
    end

    // Write and read on the falling edge, read data 3 ns later
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (wmask0[lane]) begin
                    mem[addr0_reg][lane * 8 +: 8] = din0_reg[lane * 8 +: 8];
                end
            end
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= #3 mem[addr0_reg];
        end
    end

    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1 <= #3 mem[addr1_reg];
        end
    end

endmodule
