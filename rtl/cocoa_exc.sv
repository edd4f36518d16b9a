// Cocoa-EXC top level

module cocoa_exc #(
    parameter int TAPS = 32
) (
    // bunch clock and reset
    input  logic        bunch_clk,
    input  logic        bunch_rst_n,

    // fabric clock and reset
    input  logic        hclk,
    input  logic        hresetn,

    // north edge, from the feedback filter
    input  logic [15:0] filter_kick,
    input  logic [11:0] filter_tag,
    input  logic        filter_valid,
    input  logic [15:0] filter_position,
    input  logic        filter_turn,

    // south edge, to the kicker drive
    output logic [15:0] drive_kick,
    output logic [11:0] drive_tag,
    output logic        drive_valid,

    // AHB-Lite subordinate
    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

endmodule
