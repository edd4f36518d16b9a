// Cocoa-EXC top level

module cocoa_exc #(
    parameter int TAPS = 24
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

    logic clk;
    logic rst_n;

    assign clk = bunch_clk;

    // Bunch reset
    reset_synchronizer u_reset_sync (
        .clk         (clk),
        .async_rst_n (bunch_rst_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n)
    );

    // North input registers
    logic [15:0] in_kick_q;
    logic [11:0] in_tag_q;
    logic        in_valid_q;
    logic [15:0] in_position_q;
    logic        in_turn_q;

    always_ff @(posedge clk) begin
        in_kick_q <= filter_kick;
        in_tag_q <= filter_tag;
        in_position_q <= filter_position;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_turn_q <= 1'b0;
        end else begin
            in_valid_q <= filter_valid;
            in_turn_q <= filter_turn && filter_valid;
        end
    end

    // AHB front end and register bridge
    logic        bridge_start;
    logic        bridge_abort;
    logic        bridge_write;
    logic [12:0] bridge_addr;
    logic [31:0] bridge_wdata;
    logic [3:0]  bridge_strb;
    logic        bridge_idle;
    logic        bridge_done;
    logic [31:0] bridge_rdata;
    logic        bridge_error;
    logic        fabric_bunch_ready;

    ahb_subordinate u_ahb (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .test_mode          (test_mode),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hresp          (ahb_hresp),
        .bridge_start       (bridge_start),
        .bridge_abort       (bridge_abort),
        .bridge_write       (bridge_write),
        .bridge_addr        (bridge_addr),
        .bridge_wdata       (bridge_wdata),
        .bridge_strb        (bridge_strb),
        .bridge_idle        (bridge_idle),
        .bridge_done        (bridge_done),
        .bridge_rdata       (bridge_rdata),
        .bridge_error       (bridge_error),
        .fabric_bunch_ready (fabric_bunch_ready)
    );

    logic        bus_req;
    logic        bus_write;
    logic [12:0] bus_addr;
    logic [31:0] bus_wdata;
    logic [3:0]  bus_strb;
    logic        bus_done;
    logic [31:0] bus_rdata;
    logic        bus_error;
    logic        clear_done;

    register_bridge u_bridge (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .test_mode          (test_mode),
        .bridge_start       (bridge_start),
        .bridge_abort       (bridge_abort),
        .bridge_write       (bridge_write),
        .bridge_addr        (bridge_addr),
        .bridge_wdata       (bridge_wdata),
        .bridge_strb        (bridge_strb),
        .bridge_idle        (bridge_idle),
        .bridge_done        (bridge_done),
        .bridge_rdata       (bridge_rdata),
        .bridge_error       (bridge_error),
        .fabric_bunch_ready (fabric_bunch_ready),
        .clk                (clk),
        .rst_n              (rst_n),
        .bunch_ready        (clear_done),
        .bus_req            (bus_req),
        .bus_write          (bus_write),
        .bus_addr           (bus_addr),
        .bus_wdata          (bus_wdata),
        .bus_strb           (bus_strb),
        .bus_done           (bus_done),
        .bus_rdata          (bus_rdata),
        .bus_error          (bus_error)
    );

    // Registers
    logic [3:0]         stg_delay;
    logic [4:0]         stg_k;
    logic [5:0]         stg_s;
    logic [30:0]        stg_seed;
    logic               stg_seed_written;
    logic [47:0]        stg_amp;
    logic [2:0]         stg_amp_written;
    logic [2:0]         stg_filter;
    logic [511:0]       stg_gain;
    logic [16*TAPS-1:0] stg_coef0;
    logic [16*TAPS-1:0] stg_coef1;
    logic               commit_pending;
    logic               commit_taken;
    logic               commit_done;
    logic               servo_enable;
    logic [1:0]         servo_class;
    logic [43:0]        servo_target;
    logic [15:0]        servo_step;
    logic [15:0]        servo_min;
    logic [15:0]        servo_max;
    logic               servo_pending;
    logic [43:0]        servo_sum;
    logic [15:0]        servo_amplitude;
    logic               locked;
    logic [3:0]         applied_delay;
    logic               relock_event;
    logic               mismatch_event;
    logic               mask_req;
    logic               mask_write;
    logic [9:0]         mask_addr;
    logic [7:0]         mask_wdata;
    logic               mask_done;
    logic [7:0]         mask_rdata;

    register_file #(
        .TAPS (TAPS)
    ) u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .bus_req          (bus_req),
        .bus_write        (bus_write),
        .bus_addr         (bus_addr),
        .bus_wdata        (bus_wdata),
        .bus_strb         (bus_strb),
        .bus_done         (bus_done),
        .bus_rdata        (bus_rdata),
        .bus_error        (bus_error),
        .stg_delay        (stg_delay),
        .stg_k            (stg_k),
        .stg_s            (stg_s),
        .stg_seed         (stg_seed),
        .stg_seed_written (stg_seed_written),
        .stg_amp          (stg_amp),
        .stg_amp_written  (stg_amp_written),
        .stg_filter       (stg_filter),
        .stg_gain         (stg_gain),
        .stg_coef0        (stg_coef0),
        .stg_coef1        (stg_coef1),
        .commit_pending   (commit_pending),
        .commit_taken     (commit_taken),
        .commit_done      (commit_done),
        .servo_enable     (servo_enable),
        .servo_class      (servo_class),
        .servo_target     (servo_target),
        .servo_step       (servo_step),
        .servo_min        (servo_min),
        .servo_max        (servo_max),
        .servo_pending    (servo_pending),
        .servo_sum        (servo_sum),
        .servo_amplitude  (servo_amplitude),
        .clear_done       (clear_done),
        .locked           (locked),
        .applied_delay    (applied_delay),
        .relock_event     (relock_event),
        .mismatch_event   (mismatch_event),
        .mask_req         (mask_req),
        .mask_write       (mask_write),
        .mask_addr        (mask_addr),
        .mask_wdata       (mask_wdata),
        .mask_done        (mask_done),
        .mask_rdata       (mask_rdata)
    );

    // Slot timer
    logic        slot_phase;
    logic [11:0] slot_count;
    logic [11:0] lookahead_slot;
    logic        noise_start;
    logic        noise_restart;
    logic        noise_mark;
    logic        drop;
    logic        turn_start;
    logic        turn_close;

    slot_timer u_slot_timer (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid_q     (in_valid_q),
        .in_turn_q      (in_turn_q),
        .clear_done     (clear_done),
        .commit_pending (commit_pending),
        .slot_phase     (slot_phase),
        .slot_count     (slot_count),
        .locked         (locked),
        .lookahead_slot (lookahead_slot),
        .noise_start    (noise_start),
        .noise_restart  (noise_restart),
        .noise_mark     (noise_mark),
        .commit_taken   (commit_taken),
        .turn_start     (turn_start),
        .turn_close     (turn_close),
        .drop           (drop),
        .relock_event   (relock_event)
    );

    // Class mask
    logic        read_valid;
    logic [11:0] read_slot;
    logic        read_ahead;
    logic [11:0] read_ahead_slot;
    logic [7:0]  group_classes;
    logic        history_clear_done;

    mask_store u_mask (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .read_valid         (read_valid),
        .read_slot          (read_slot),
        .read_ahead         (read_ahead),
        .read_ahead_slot    (read_ahead_slot),
        .group_classes      (group_classes),
        .mask_req           (mask_req),
        .mask_write         (mask_write),
        .mask_addr          (mask_addr),
        .mask_wdata         (mask_wdata),
        .mask_done          (mask_done),
        .mask_rdata         (mask_rdata),
        .history_clear_done (history_clear_done),
        .clear_done         (clear_done)
    );

    // Noise generator and history
    logic        draw;
    logic        draw_mark;
    logic        prbs_bit;
    logic        word_valid;
    logic [31:0] word;
    logic [11:0] word_slot;
    logic [1:0]  word_class;
    logic        word_mark;
    logic        word_keep;
    logic        write_enable;
    logic [11:0] write_slot;
    logic        write_ahead;
    logic [11:0] write_ahead_slot;

    prbs_generator u_prbs (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .draw             (draw),
        .mark             (draw_mark),
        .stg_seed         (stg_seed),
        .stg_seed_written (stg_seed_written),
        .prbs_bit         (prbs_bit)
    );

    history_store u_history (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .slot_phase       (slot_phase),
        .restart          (noise_restart),
        .start            (noise_start),
        .start_slot       (lookahead_slot),
        .start_mark       (noise_mark),
        .read_valid       (read_valid),
        .read_slot        (read_slot),
        .read_ahead       (read_ahead),
        .read_ahead_slot  (read_ahead_slot),
        .group_classes    (group_classes),
        .draw             (draw),
        .draw_mark        (draw_mark),
        .prbs_bit         (prbs_bit),
        .word_valid       (word_valid),
        .word             (word),
        .word_slot        (word_slot),
        .word_class       (word_class),
        .word_mark        (word_mark),
        .word_keep        (word_keep),
        .write_enable     (write_enable),
        .write_slot       (write_slot),
        .write_ahead      (write_ahead),
        .write_ahead_slot (write_ahead_slot),
        .clear_done       (history_clear_done)
    );

    // Filters
    logic [20:0] sum_blowup;
    logic [20:0] sum_gap;

    turn_fir #(
        .TAPS (TAPS)
    ) u_fir_blowup (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .in_valid  (word_valid),
        .in_mark   (word_mark),
        .in_word   (word),
        .stg_coef  (stg_coef0),
        .out_sum   (sum_blowup)
    );

    turn_fir #(
        .TAPS (TAPS)
    ) u_fir_gap (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .in_valid  (word_valid),
        .in_mark   (word_mark),
        .in_word   (word),
        .stg_coef  (stg_coef1),
        .out_sum   (sum_gap)
    );

    // Scaler and servo
    logic        noise_valid;
    logic [11:0] noise_slot;
    logic [1:0]  noise_class;
    logic [15:0] noise_value;
    logic        noise_apply;
    logic        servo_taken;
    logic [15:0] pending_value;
    logic [1:0]  pending_class;

    noise_scaler u_scaler (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .slot_phase          (slot_phase),
        .restart             (noise_restart),
        .in_valid            (word_valid),
        .in_slot             (word_slot),
        .in_class            (word_class),
        .in_mark             (word_mark),
        .in_keep             (word_keep),
        .turn_start          (turn_start),
        .commit_taken        (commit_taken),
        .sum_blowup          (sum_blowup),
        .sum_gap             (sum_gap),
        .stg_amp             (stg_amp),
        .stg_amp_written     (stg_amp_written),
        .stg_filter          (stg_filter),
        .servo_class         (servo_class),
        .servo_pending       (servo_pending),
        .servo_pending_class (pending_class),
        .servo_value         (pending_value),
        .servo_taken         (servo_taken),
        .servo_amplitude     (servo_amplitude),
        .noise_valid         (noise_valid),
        .noise_slot          (noise_slot),
        .noise_class         (noise_class),
        .noise_value         (noise_value),
        .noise_apply         (noise_apply),
        .write_enable        (write_enable),
        .write_slot          (write_slot),
        .write_ahead         (write_ahead),
        .write_ahead_slot    (write_ahead_slot)
    );

    emittance_servo u_servo (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .slot_phase      (slot_phase),
        .turn_close      (turn_close),
        .in_valid_q      (in_valid_q),
        .in_tag_q        (in_tag_q),
        .in_position_q   (in_position_q),
        .noise_valid     (noise_valid),
        .noise_slot      (noise_slot),
        .noise_class     (noise_class),
        .servo_enable    (servo_enable),
        .servo_class     (servo_class),
        .servo_target    (servo_target),
        .servo_step      (servo_step),
        .servo_min       (servo_min),
        .servo_max       (servo_max),
        .servo_amplitude (servo_amplitude),
        .servo_taken     (servo_taken),
        .servo_sum       (servo_sum),
        .servo_pending   (servo_pending),
        .pending_value   (pending_value),
        .pending_class   (pending_class)
    );

    // Delay line and limiter
    logic        dl_valid;
    logic [15:0] dl_kick;
    logic [11:0] dl_tag;
    logic        dl_noise_valid;
    logic [11:0] dl_noise_slot;
    logic [15:0] dl_noise;
    logic        dl_apply;

    kick_delay u_delay (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .slot_phase     (slot_phase),
        .drop           (drop),
        .in_valid_q     (in_valid_q),
        .in_kick_q      (in_kick_q),
        .in_tag_q       (in_tag_q),
        .noise_valid    (noise_valid),
        .noise_slot     (noise_slot),
        .noise_value    (noise_value),
        .noise_apply    (noise_apply),
        .stg_delay      (stg_delay),
        .dl_valid       (dl_valid),
        .dl_kick        (dl_kick),
        .dl_tag         (dl_tag),
        .dl_noise_valid (dl_noise_valid),
        .dl_noise_slot  (dl_noise_slot),
        .dl_noise       (dl_noise),
        .dl_apply       (dl_apply),
        .applied_delay  (applied_delay)
    );

    power_limiter u_limiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .slot_phase     (slot_phase),
        .drop           (drop),
        .dl_valid       (dl_valid),
        .dl_kick        (dl_kick),
        .dl_tag         (dl_tag),
        .dl_noise_valid (dl_noise_valid),
        .dl_noise_slot  (dl_noise_slot),
        .dl_noise       (dl_noise),
        .dl_apply       (dl_apply),
        .stg_gain       (stg_gain),
        .stg_k          (stg_k),
        .stg_s          (stg_s),
        .drive_kick     (drive_kick),
        .drive_tag      (drive_tag),
        .drive_valid    (drive_valid),
        .commit_done    (commit_done),
        .mismatch_event (mismatch_event)
    );

    // Scan chains are stitched in the layout
    logic unused_scan;

    assign scan_out = 8'd0;
    assign unused_scan = ^{scan_en, scan_in};

endmodule
