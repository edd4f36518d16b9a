// Class mask store

module mask_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // slot read, once for each group of four slots
    input  logic        read_valid,
    input  logic [11:0] read_slot,
    input  logic        read_ahead,
    input  logic [11:0] read_ahead_slot,
    output logic [7:0]  group_classes,

    // register window
    input  logic        mask_req,
    input  logic        mask_write,
    input  logic [9:0]  mask_addr,
    input  logic [7:0]  mask_wdata,
    output logic        mask_done,
    output logic [7:0]  mask_rdata,

    input  logic        history_clear_done,
    output logic        clear_done
);

    // Clear every byte after reset
    logic       clearing_q;
    logic [9:0] clear_address_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing_q <= 1'b1;
            clear_address_q <= 10'd0;
        end else if (clearing_q) begin
            clear_address_q <= clear_address_q + 10'd1;
            if (clear_address_q == 10'd1023) begin
                clearing_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_done <= 1'b0;
        end else begin
            clear_done <= !clearing_q && history_clear_done;
        end
    end

    // Give the slot read its clock and the register window the others
    logic slot_read;
    logic access_waiting_q;
    logic access;

    assign slot_read = read_valid && read_slot[1:0] == 2'd0 && !clearing_q;
    assign access = access_waiting_q && !slot_read && !clearing_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_waiting_q <= 1'b0;
        end else if (mask_req) begin
            access_waiting_q <= 1'b1;
        end else if (access) begin
            access_waiting_q <= 1'b0;
        end
    end

    // Open the macro's clock one clock ahead of its clears, slot reads and register accesses
    logic clearing_ahead;
    logic macro_clock_q;

    assign clearing_ahead = clearing_q && clear_address_q != 10'd1023;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_clock_q <= 1'b1;
        end else begin
            macro_clock_q <= clearing_ahead
                || (read_ahead && read_ahead_slot[1:0] == 2'd0)
                || mask_req || (access_waiting_q && !access);
        end
    end

    // Drive the macro
    logic       select;
    logic       write;
    logic [9:0] address;
    logic [7:0] write_data;
    logic [7:0] read_data;

    assign select = clearing_q || slot_read || access;
    assign write = clearing_q || (access && mask_write);
    assign write_data = clearing_q ? 8'd0 : mask_wdata;

    always_comb begin
        if (clearing_q) begin
            address = clear_address_q;
        end else if (slot_read) begin
            address = read_slot[11:2];
        end else begin
            address = mask_addr;
        end
    end

    sram_1024x8 u_sram (
        .clk          (clk),
        .test_mode    (test_mode),
        .clock_enable (macro_clock_q),
        .select       (select),
        .write        (write),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data)
    );

    // Register the read data at the macro, one register for each reader
    logic slot_read_q;
    logic access_q;
    logic access_read_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_read_q <= 1'b0;
            access_q <= 1'b0;
            access_read_q <= 1'b0;
            mask_done <= 1'b0;
        end else begin
            slot_read_q <= slot_read;
            access_q <= access;
            access_read_q <= access && !mask_write;
            mask_done <= access_q;
        end
    end

    logic gclk_group;
    logic gclk_access;

    // The gate stays open in reset, so that the reset value loads even where
    // the reset comes without a falling edge (a simulator's start, for example).
    clock_gate u_cg_group (
        .clk         (clk),
        .enable      (slot_read_q || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_group)
    );

    clock_gate u_cg_access (
        .clk         (clk),
        .enable      (access_read_q || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (gclk_access)
    );

    always_ff @(posedge gclk_group or negedge rst_n) begin
        if (!rst_n) begin
            group_classes <= 8'd0;
        end else begin
            group_classes <= read_data;
        end
    end

    always_ff @(posedge gclk_access or negedge rst_n) begin
        if (!rst_n) begin
            mask_rdata <= 8'd0;
        end else begin
            mask_rdata <= read_data;
        end
    end

endmodule
