// Flattening lane definitions

package flatten_pkg;

    typedef enum logic [3:0] {
        IDLE      = 4'd0,
        EVAL1     = 4'd1,
        EVAL2     = 4'd2,
        EVAL3     = 4'd3,
        LEAF      = 4'd4,
        POP       = 4'd5,
        POP_WAIT  = 4'd6,
        CLOSE     = 4'd7,
        TAIL      = 4'd8,
        HALT      = 4'd9
    } flatten_state_t;

    // Record kinds, shared by piece and chord records
    localparam logic [2:0] KIND_HEAD    = 3'd0;
    localparam logic [2:0] KIND_LEAD_IN = 3'd1;
    localparam logic [2:0] KIND_SEGMENT = 3'd2;
    localparam logic [2:0] KIND_FIRST   = 3'd3;
    localparam logic [2:0] KIND_TAIL    = 3'd4;
    localparam logic [2:0] KIND_CLOSING = 3'd5;

    typedef struct packed {
        logic signed [23:0] x;
        logic signed [23:0] y;
    } point_t;

    localparam int STACK_AW    = 9;
    localparam int DEPTH_LIMIT = 10;

    // Flatness limits in Q12.12 units
    localparam int QUAD_LIMIT  = 3072;
    localparam int CUBIC_LIMIT = 1024;

endpackage
