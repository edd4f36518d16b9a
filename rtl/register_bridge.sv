// Register bridge

module register_bridge (
    // fabric side
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        test_mode,
    input  logic        bridge_start,
    input  logic        bridge_abort,
    input  logic        bridge_write,
    input  logic [12:0] bridge_addr,
    input  logic [31:0] bridge_wdata,
    input  logic [3:0]  bridge_strb,
    output logic        bridge_idle,
    output logic        bridge_done,
    output logic [31:0] bridge_rdata,
    output logic        bridge_error,
    output logic        fabric_bunch_ready,

    // bunch side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bunch_ready,
    output logic        bus_req,
    output logic        bus_write,
    output logic [12:0] bus_addr,
    output logic [31:0] bus_wdata,
    output logic [3:0]  bus_strb,
    input  logic        bus_done,
    input  logic [31:0] bus_rdata,
    input  logic        bus_error
);

    typedef enum logic [1:0] {
        BUNCH_IDLE,
        BUNCH_BUSY,
        BUNCH_ACKED
    } bunch_state_t;

    logic        request;
    logic        ack_fabric;
    logic        request_bunch;
    logic        ack;
    logic        request_low_seen;
    logic        take;
    logic        gclk_request;
    logic        gclk_take;
    logic        gclk_result;
    logic        hold_write;
    logic [12:0] hold_addr;
    logic [31:0] hold_wdata;
    logic [3:0]  hold_strb;
    logic [31:0] result_rdata;
    logic        result_error;
    bunch_state_t bunch_state;

    // hold the request fields
    // They have no reset and load only at the start of a request, so a
    // fabric reset never changes what the bunch side may be sampling.
    clock_gate u_cg_request (
        .clk         (hclk),
        .enable      (bridge_start),
        .test_enable (test_mode),
        .gated_clk   (gclk_request)
    );

    always_ff @(posedge gclk_request) begin
        hold_write <= bridge_write;
        hold_addr  <= bridge_addr;
        hold_wdata <= bridge_wdata;
        hold_strb  <= bridge_strb;
    end

    // raise and drop the request
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request <= 1'b0;
        end else if (bridge_start) begin
            request <= 1'b1;
        end else if (ack_fabric || bridge_abort) begin
            request <= 1'b0;
        end
    end

    // synchronize acknowledge and ready into hclk
    synchronizer u_ack_sync (
        .clk (hclk),
        .d   (ack),
        .q   (ack_fabric)
    );

    synchronizer u_ready_sync (
        .clk (hclk),
        .d   (bunch_ready),
        .q   (fabric_bunch_ready)
    );

    // report the handshake to the front end
    assign bridge_idle  = !request && !ack_fabric;
    assign bridge_done  = request && ack_fabric;
    assign bridge_rdata = result_rdata;
    assign bridge_error = result_error;

    // synchronize the request into the bunch clock
    synchronizer u_req_sync (
        .clk (clk),
        .d   (request),
        .q   (request_bunch)
    );

    // take a request only after it was seen low
    // The flag clears at each take and at the bunch reset, so a request
    // left high across that reset, or dropped by a fabric reset during
    // the transfer, is never taken twice.
    assign take = (bunch_state == BUNCH_IDLE) && request_bunch && request_low_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_low_seen <= 1'b0;
        end else if (take) begin
            request_low_seen <= 1'b0;
        end else if (!request_bunch) begin
            request_low_seen <= 1'b1;
        end
    end

    // bunch side handshake
    // A request that went low before the answer was abandoned by a
    // fabric reset, so it gets no acknowledge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bunch_state <= BUNCH_IDLE;
            bus_req     <= 1'b0;
            ack         <= 1'b0;
        end else begin
            bus_req <= take;
            case (bunch_state)
                BUNCH_IDLE: begin
                    if (take) begin
                        bunch_state <= BUNCH_BUSY;
                    end
                end
                BUNCH_BUSY: begin
                    if (bus_done) begin
                        if (request_low_seen || !request_bunch) begin
                            bunch_state <= BUNCH_IDLE;
                        end else begin
                            bunch_state <= BUNCH_ACKED;
                            ack         <= 1'b1;
                        end
                    end
                end
                BUNCH_ACKED: begin
                    if (!request_bunch) begin
                        bunch_state <= BUNCH_IDLE;
                        ack         <= 1'b0;
                    end
                end
                default: begin
                    bunch_state <= BUNCH_IDLE;
                    ack         <= 1'b0;
                end
            endcase
        end
    end

    // capture the request in the bunch clock
    clock_gate u_cg_take (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_mode),
        .gated_clk   (gclk_take)
    );

    always_ff @(posedge gclk_take) begin
        bus_write <= hold_write;
        bus_addr  <= hold_addr;
        bus_wdata <= hold_wdata;
        bus_strb  <= hold_strb;
    end

    // hold the answer while the acknowledge is high
    clock_gate u_cg_result (
        .clk         (clk),
        .enable      (bus_done),
        .test_enable (test_mode),
        .gated_clk   (gclk_result)
    );

    always_ff @(posedge gclk_result) begin
        result_rdata <= bus_rdata;
        result_error <= bus_error;
    end

endmodule
