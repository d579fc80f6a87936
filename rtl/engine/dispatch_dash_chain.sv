// Dash start positions in sequence order

module dispatch_dash_chain #(
    parameter int LANES      = 8,
    parameter int DEPTH      = 32,
    localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    flush,

    // Dashed pieces in sequence order, from dispatch
    input  logic                    entry_valid,
    output logic                    entry_ready,
    input  logic [LANE_BITS-1:0]    entry_lane,
    input  logic                    entry_first,

    // Chord records offered to each stroker lane, with voted kinds
    input  logic [LANES-1:0]        chord_valid,
    input  logic [LANES-1:0]        chord_taken,
    input  logic [LANES-1:0][2:0]   chord_kind,
    input  logic [LANES-1:0]        chord_dashed,
    input  logic [LANES-1:0][31:0]  chord_length,
    output logic [LANES-1:0]        tail_hold,

    // Start positions to the stroker lanes
    input  logic [LANES-1:0]        dash_req_valid,
    output logic [LANES-1:0]        dash_start_valid,
    output logic [LANES-1:0][31:0]  dash_start
);

    localparam logic [2:0] CHORD_HEAD = 3'd0;
    localparam logic [2:0] CHORD_TAIL = 3'd4;
    localparam int         AW         = $clog2(DEPTH);

    // Piece queue pointers, one wrap bit above the index
    logic [AW:0] wr_pointer, wr_pointer_next, rd_pointer, rd_pointer_next;

    tmr_reg #(.WIDTH(2 * AW + 2)) pointer_reg (
        .clk, .rst, .d({wr_pointer_next, rd_pointer_next}), .q({wr_pointer, rd_pointer})
    );

    // Cursor state and the flags of every lane
    typedef struct packed {
        logic                 waiting;
        logic [LANE_BITS-1:0] lane;
        logic                 first;
        logic [31:0]          position;
        logic [LANES-1:0]     dashed;
        logic [LANES-1:0]     start_valid;
        logic [LANES-1:0]     length_valid;
    } control_t;

    control_t c, n;

    tmr_reg #(.WIDTH($bits(control_t))) control_reg (.clk, .rst, .d(n), .q(c));

    // Piece queue storage
    logic                 push, pop, queue_valid, queue_first;
    logic [LANE_BITS-1:0] queue_lane;
    logic [LANE_BITS:0]   storage [DEPTH];

    assign entry_ready = !rst && !flush && (wr_pointer ^ rd_pointer) != {1'b1, {AW{1'b0}}};
    assign push        = entry_valid && entry_ready;
    assign queue_valid = wr_pointer != rd_pointer;

    always_ff @(posedge clk)
        if (push) storage[wr_pointer[AW-1:0]] <= {entry_lane, entry_first};

    assign {queue_lane, queue_first} = storage[rd_pointer[AW-1:0]];

    assign wr_pointer_next = flush ? '0 : wr_pointer + (AW + 1)'(push);
    assign rd_pointer_next = flush ? '0 : rd_pointer + (AW + 1)'(pop);

    // Hold every dashed length until the cursor has taken the one before it
    logic [LANES-1:0]       tail_here, head_passes, tail_passes, start_taken;
    logic [LANES-1:0][31:0] length;

    for (genvar l = 0; l < LANES; l++) begin : lane
        assign head_passes[l] = chord_valid[l] && chord_taken[l] && chord_kind[l] == CHORD_HEAD;
        assign tail_here[l]   = chord_valid[l] && chord_kind[l] == CHORD_TAIL && c.dashed[l];
        assign tail_hold[l]   = tail_here[l] && c.length_valid[l];
        assign tail_passes[l] = tail_here[l] && chord_taken[l];
        assign start_taken[l] = dash_req_valid[l] && c.start_valid[l];

        always_ff @(posedge clk) begin
            if (tail_passes[l]) length[l] <= chord_length[l];
            if (pop && queue_lane == LANE_BITS'(l)) dash_start[l] <= queue_first ? '0 : c.position;
        end
    end

    assign dash_start_valid = c.start_valid;

    // The cursor hands each piece its start, then waits for the piece's length. It publishes the start
    // before it waits, so the stroker of the piece never waits on the piece's own length.
    logic [31:0] length_taken;

    assign length_taken = length[c.lane];
    assign pop          = !flush && !c.waiting && queue_valid && !c.start_valid[queue_lane];

    always_comb begin
        n = c;

        for (int l = 0; l < LANES; l++) begin
            if (head_passes[l]) n.dashed[l] = chord_dashed[l];
            if (tail_passes[l]) n.length_valid[l] = 1'b1;
            if (start_taken[l]) n.start_valid[l] = 1'b0;
        end

        if (pop) begin
            n.waiting                 = 1'b1;
            n.lane                    = queue_lane;
            n.first                   = queue_first;
            n.start_valid[queue_lane] = 1'b1;
        end

        if (c.waiting && c.length_valid[c.lane]) begin
            n.waiting                = 1'b0;
            n.position               = (c.first ? '0 : c.position) + length_taken;
            n.length_valid[c.lane]   = 1'b0;
        end

        if (flush) n = '0;
    end

endmodule
