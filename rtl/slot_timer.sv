// Slot timer

module slot_timer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid_q,
    input  logic        in_turn_q,
    input  logic        clear_done,
    input  logic        commit_pending,

    output logic        slot_phase,
    output logic [11:0] slot_count,
    output logic        locked,
    output logic [11:0] lookahead_slot,
    output logic        noise_start,
    output logic        noise_restart,
    output logic        noise_mark,
    output logic        commit_taken,
    output logic        turn_start,
    output logic        turn_close,
    output logic        drop,
    output logic        relock_event
);

    localparam logic [11:0] LAST_SLOT = 12'd3563;
    localparam logic [11:0] LOOKAHEAD = 12'd8;

    logic        phase_q;
    logic [11:0] count_q;
    logic [11:0] lookahead_q;
    logic        locked_q;
    logic        running_q;

    // A sample always marks phase 0, so an early or late one moves the phase
    assign slot_phase = in_valid_q ? 1'b0 : phase_q;
    assign slot_count = in_turn_q ? 12'd0 : count_q;
    assign lookahead_slot = in_turn_q ? LOOKAHEAD : lookahead_q;
    assign locked = locked_q;

    // Detect relocks
    assign drop = locked_q && in_valid_q && phase_q;
    assign relock_event = drop || (locked_q && in_turn_q && count_q != 12'd0);
    assign noise_restart = relock_event;

    // Start look-ahead slots, after a restart from a group of four only
    logic group_start;
    logic may_run;

    assign group_start = lookahead_slot[1:0] == 2'd0;
    assign may_run = (locked_q || in_turn_q) && clear_done;
    assign noise_start = !slot_phase && may_run && (group_start || (running_q && !relock_event));

    // The turn boundary: the pipeline starts slot 0, and takes a pending commit with it
    assign turn_start = noise_start && lookahead_slot == 12'd0;
    assign commit_taken = turn_start && commit_pending;

    // The servo's turn closes where slot 0 starts, by the count or by a relock from
    // another count. A sample in phase 1 of slot 0 keeps slot 0 and closes nothing.
    assign turn_close = !slot_phase && locked_q && slot_count == 12'd0 && !(phase_q && count_q == 12'd0);
    assign noise_mark = commit_taken;

    // Advance phase and count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 1'b0;
            count_q <= 12'd0;
            lookahead_q <= LOOKAHEAD;
            locked_q <= 1'b0;
            running_q <= 1'b0;
        end else begin
            phase_q <= !slot_phase;
            if (slot_phase) begin
                count_q <= (count_q == LAST_SLOT) ? 12'd0 : count_q + 12'd1;
                lookahead_q <= (lookahead_q == LAST_SLOT) ? 12'd0 : lookahead_q + 12'd1;
            end else begin
                count_q <= slot_count;
                lookahead_q <= lookahead_slot;
            end
            locked_q <= locked_q || in_turn_q;
            running_q <= noise_start || (running_q && !relock_event);
        end
    end

endmodule
