// Cocoa-EXC testbench package

package cocoa_exc_tb_pkg;

    // op kinds of the case files
    localparam int OP_WRITE = 1;
    localparam int OP_WRITE_ERROR = 2;
    localparam int OP_READ = 3;
    localparam int OP_READ_ERROR = 4;
    localparam int OP_POLL = 5;
    localparam int OP_IDLE = 6;
    localparam int OP_BUSY = 7;
    localparam int OP_OTHER = 8;
    localparam int OP_BUNCH_RESET = 9;
    localparam int OP_HRESET = 10;
    localparam int OP_BOTH_RESET = 11;
    localparam int OP_BRIDGE_SWEEP = 12;
    localparam int OP_CLEAR_PROBE = 13;
    localparam int OP_END = 15;

    // flags of the expected kick records
    localparam int FLAG_DROPPABLE = 1;
    localparam int FLAG_ALTERNATIVE = 2;
    localparam int FLAG_ANY = 4;
    localparam int FLAG_MEASURE = 8;
    localparam int FLAG_DELAY = 15;

    // register map
    localparam logic [12:0] ID = 13'h000;
    localparam logic [12:0] FABRIC_STATUS = 13'h004;
    localparam logic [12:0] COMMIT = 13'h040;
    localparam logic [12:0] STATUS = 13'h044;
    localparam logic [12:0] RELOCK_COUNT = 13'h048;
    localparam logic [12:0] TAG_MISMATCH_COUNT = 13'h04C;
    localparam logic [12:0] DELAY = 13'h050;
    localparam logic [12:0] LIMITER = 13'h054;
    localparam logic [12:0] PRBS_SEED = 13'h058;
    localparam logic [12:0] CLASS1 = 13'h060;
    localparam logic [12:0] SERVO_CONTROL = 13'h070;
    localparam logic [12:0] SERVO_TARGET_LO = 13'h074;
    localparam logic [12:0] SERVO_STEP = 13'h07C;
    localparam logic [12:0] SERVO_SUM_LO = 13'h084;
    localparam logic [12:0] GAIN0 = 13'h100;
    localparam logic [12:0] COEF0 = 13'h200;
    localparam logic [12:0] COEF1 = 13'h300;
    localparam logic [12:0] MASK0 = 13'h1000;
    localparam logic [31:0] ID_VALUE = 32'h434F4341;

    // one AHB beat and its outcome
    typedef struct {
        int          kind;
        logic [12:0] address;
        logic [2:0]  size;
        logic [31:0] data;
        int          waits;
    } beat_t;

    typedef struct {
        bit          error;
        bit          abandoned;
        logic [31:0] read_data;
        int          wait_cycles;
        realtime     done_at;
    } outcome_t;

    // shared state of the bench
    typedef struct {
        logic [11:0]     tag;
        longint unsigned edge_number;
    } capture_t;

    longint unsigned bunch_edges;
    capture_t captures [$];
    int unsigned driver_slot;
    int unsigned program_slots;
    bit driver_done;
    int unsigned error_count;
    int unsigned kicks_checked;

    // kicks of the reset release probe, kept out of the expected stream
    bit probe_open;
    logic [11:0] probe_tags [$];

    function automatic void fail(string message);
        error_count++;
        $display("%t ERROR %s", $realtime, message);
    endfunction

    // stimulus generator, the same as the reference model's
    function automatic logic [31:0] xorshift32(logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic logic [15:0] stimulus_kick(logic [31:0] state, int mode,
                                                  logic [15:0] constant);
        logic signed [15:0] raw;
        raw = state[15:0];
        if (mode < 16) begin
            return raw >>> mode;
        end
        if (mode == 16) begin
            case (state[1:0])
                2'd0: return 16'h7FFF;
                2'd1: return 16'h8000;
                2'd2: return 16'h8001;
                default: return 16'h0000;
            endcase
        end
        return constant;
    endfunction

    function automatic logic [15:0] stimulus_position(logic [31:0] state, int shift);
        logic signed [15:0] raw;
        raw = state[31:16];
        return raw >>> shift;
    endfunction

endpackage
