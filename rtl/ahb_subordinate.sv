// AHB-Lite front end

module ahb_subordinate (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        test_mode,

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

    // register bridge
    output logic        bridge_start,
    output logic        bridge_abort,
    output logic        bridge_write,
    output logic [12:0] bridge_addr,
    output logic [31:0] bridge_wdata,
    output logic [3:0]  bridge_strb,
    input  logic        bridge_idle,
    input  logic        bridge_done,
    input  logic [31:0] bridge_rdata,
    input  logic        bridge_error,
    input  logic        fabric_bunch_ready
);

    localparam logic [31:0] BLOCK_ID = 32'h434F_4341;

    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ    = 2'b11;

    localparam logic [2:0] SIZE_BYTE = 3'b000;
    localparam logic [2:0] SIZE_HALF = 3'b001;
    localparam logic [2:0] SIZE_WORD = 3'b010;

    // The state code carries HREADYOUT in bit 2 and HRESP in bit 1, so
    // both outputs come straight from flops.
    typedef enum logic [2:0] {
        STATE_READY     = 3'b100,
        STATE_ERROR     = 3'b010,
        STATE_ERROR_END = 3'b110,
        STATE_START     = 3'b000,
        STATE_WAIT      = 3'b001
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        accept;
    logic        size_ok;
    logic        local_hit;
    logic [3:0]  strobe;
    logic [31:0] local_rdata;
    logic        load_rdata;
    logic [31:0] rdata_next;
    logic        gclk_address;
    logic        gclk_rdata;
    logic [31:0] rdata_q;

    // take a transfer
    assign accept = ahb_hsel && ahb_hready && state[2]
                 && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);

    // check size and alignment
    always_comb begin
        case (ahb_hsize)
            SIZE_BYTE: size_ok = 1'b1;
            SIZE_HALF: size_ok = !ahb_haddr[0];
            SIZE_WORD: size_ok = ahb_haddr[1:0] == 2'b00;
            default:   size_ok = 1'b0;
        endcase
    end

    // form the byte lanes
    always_comb begin
        case (ahb_hsize)
            SIZE_BYTE: strobe = 4'b0001 << ahb_haddr[1:0];
            SIZE_HALF: strobe = ahb_haddr[1] ? 4'b1100 : 4'b0011;
            default:   strobe = 4'b1111;
        endcase
    end

    // decode the fabric registers
    assign local_hit   = ahb_haddr[12:3] == 10'd0;
    assign local_rdata = ahb_haddr[2] ? {31'd0, fabric_bunch_ready} : BLOCK_ID;

    // sequence the data phase
    always_comb begin
        state_next = state;
        case (state)
            STATE_READY, STATE_ERROR_END: begin
                state_next = STATE_READY;
                if (accept) begin
                    if (!size_ok) begin
                        state_next = STATE_ERROR;
                    end else if (local_hit) begin
                        state_next = STATE_READY;
                    end else if (!fabric_bunch_ready) begin
                        state_next = STATE_ERROR;
                    end else begin
                        state_next = STATE_START;
                    end
                end
            end
            STATE_ERROR: begin
                state_next = STATE_ERROR_END;
            end
            STATE_START: begin
                if (!fabric_bunch_ready) begin
                    state_next = STATE_ERROR;
                end else if (bridge_idle) begin
                    state_next = STATE_WAIT;
                end
            end
            STATE_WAIT: begin
                if (!fabric_bunch_ready) begin
                    state_next = STATE_ERROR;
                end else if (bridge_done) begin
                    state_next = bridge_error ? STATE_ERROR : STATE_READY;
                end
            end
            default: begin
                state_next = STATE_READY;
            end
        endcase
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= STATE_READY;
        end else begin
            state <= state_next;
        end
    end

    // capture the address phase
    clock_gate u_cg_address (
        .clk         (hclk),
        .enable      (accept),
        .test_enable (test_mode),
        .gated_clk   (gclk_address)
    );

    always_ff @(posedge gclk_address) begin
        bridge_write <= ahb_hwrite;
        bridge_addr  <= ahb_haddr;
        bridge_strb  <= strobe;
    end

    // start and end bridge transfers
    // Write data is valid in the data phase, so the bridge takes it
    // straight from the bus when the request starts.
    assign bridge_start = state == STATE_START && fabric_bunch_ready && bridge_idle;
    assign bridge_abort = state == STATE_WAIT && !fabric_bunch_ready;
    assign bridge_wdata = ahb_hwdata;

    // register the read data
    assign load_rdata = (accept && size_ok && local_hit && !ahb_hwrite)
                     || (state == STATE_WAIT && bridge_done);
    assign rdata_next = state == STATE_WAIT ? bridge_rdata : local_rdata;

    clock_gate u_cg_rdata (
        .clk         (hclk),
        .enable      (load_rdata || !hresetn),
        .test_enable (test_mode),
        .gated_clk   (gclk_rdata)
    );

    always_ff @(posedge gclk_rdata or negedge hresetn) begin
        if (!hresetn) begin
            rdata_q <= 32'd0;
        end else begin
            rdata_q <= rdata_next;
        end
    end

    // drive the bus
    assign ahb_hrdata    = rdata_q;
    assign ahb_hreadyout = state[2];
    assign ahb_hresp     = state[1];

endmodule
