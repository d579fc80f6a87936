// In-order merge of the lane buffers

module lane_merge #(
    parameter int LANES             = 8,
    parameter int LANE_BUFFER_DEPTH = 1024,
    parameter int OUT_DEPTH         = 8,
    localparam int LANE_BITS        = LANES > 1 ? $clog2(LANES) : 1
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   flush,
    input  logic                   frame_start,

    // Order queue entries from dispatch
    input  logic                   oq_valid,
    output logic                   oq_ready,
    input  logic [LANE_BITS-1:0]   oq_lane,
    input  logic [15:0]            oq_seq,

    // Lane buffer writes from the stroker lanes
    input  logic [LANES-1:0]       buf_valid,
    output logic [LANES-1:0]       buf_ready,
    input  logic [LANES-1:0][63:0] buf_word0,
    input  logic [LANES-1:0][63:0] buf_word1,

    // Edges to the output record port
    output logic                   edge_valid,
    input  logic                   edge_ready,
    output logic [71:0]            edge_code0,
    output logic [71:0]            edge_code1,

    input  logic                   fetch_done,
    output logic                   frame_drained,
    output logic [31:0]            frame_edge_count,
    output logic                   seq_mismatch,
    output logic                   merge_uncorrectable,

    // Scrubber pulses, lane buffers in bit 0 and the order queue in bit 1
    output logic [1:0]             scrub_corrected,
    output logic [1:0]             scrub_uncorrectable
);

    localparam int PW = $clog2(OUT_DEPTH) + 1;
    localparam int BW = $clog2(LANE_BUFFER_DEPTH);
    localparam int OW = $clog2(OUT_DEPTH);

    if (LANES < 1 || LANES > 8) begin : lane_count_check
        $error("lane_merge takes one to eight lanes");
    end

    if (LANE_BUFFER_DEPTH != 512 && LANE_BUFFER_DEPTH != 1024) begin : depth_check
        $error("lane_merge takes lane buffers of 512 or 1024 entries");
    end

    // Buffer pointers, one wrap bit above the buffer index
    logic [LANES-1:0][BW:0] wr_pointer, wr_pointer_next, rd_pointer, rd_pointer_next;

    tmr_reg #(.WIDTH(LANES * (2 * BW + 2))) pointer_reg (
        .clk, .rst,
        .d({wr_pointer_next, rd_pointer_next}),
        .q({wr_pointer, rd_pointer})
    );

    // Control state, all triplicated
    typedef struct packed {
        logic [9:0]           oq_wr_pointer;
        logic [9:0]           oq_rd_pointer;
        logic                 oq_space;
        logic                 oq_busy;
        logic                 next_valid;
        logic [LANE_BITS-1:0] next_lane;
        logic [15:0]          next_seq;
        logic                 head_valid;
        logic [LANE_BITS-1:0] head_lane;
        logic [15:0]          head_seq;
        logic [BW:0]          issue_pointer;
        logic                 available;
        logic [PW-1:0]        pending;
        logic [PW-1:0]        in_flight;
        logic [PW-1:0]        stale;
        logic [OW:0]          out_wr_pointer;
        logic [OW:0]          out_rd_pointer;
        logic                 done_seen;
        logic                 drained;
        logic                 popped;
        logic [31:0]          edge_count;
        logic                 mismatch;
        logic                 uncorrectable;
    } control_t;

    control_t c, n;

    tmr_reg #(.WIDTH($bits(control_t))) control_reg (.clk, .rst, .d(n), .q(c));

    // Register the space flag, so a write enable is one gate from a flop. The flag leaves room for
    // the write of the current cycle, so a lane buffer holds at most one entry less than its depth.
    logic [LANES-1:0] space, space_next, full, write;

    // Stage every write for a cycle, so the RAM write enable and address come straight from voters
    logic [LANES-1:0]          staged, staged_next;
    logic [LANES-1:0][BW-1:0]  staged_addr, staged_addr_next;
    logic [LANES-1:0][127:0]   staged_data;
    logic [LANES-1:0][96:0]    staged_fields;

    tmr_reg #(.WIDTH(LANES * (BW + 2))) staged_reg (
        .clk, .rst,
        .d({space_next, staged_next, staged_addr_next}),
        .q({space, staged, staged_addr})
    );

    for (genvar l = 0; l < LANES; l++) begin : lane
        assign full[l]             = (BW + 1)'(wr_pointer[l] - rd_pointer[l]) >= (BW + 1)'(LANE_BUFFER_DEPTH - 1);
        assign space_next[l]       = !flush && !full[l];
        assign buf_ready[l]        = !rst && !flush && space[l];
        assign write[l]            = buf_valid[l] && buf_ready[l];
        assign staged_next[l]      = write[l];
        assign staged_addr_next[l] = wr_pointer[l][BW-1:0];

        // Keep only the fields of a lane buffer entry, so the other bits of word 1 cost no flops or encoder
        // inputs. A stroker lane writes them as zero.
        always_ff @(posedge clk)
            if (write[l]) staged_fields[l] <= {buf_word1[l][47:32], buf_word1[l][16:0], buf_word0[l]};

        assign staged_data[l] = {16'd0, staged_fields[l][96:81], 15'd0, staged_fields[l][80:0]};
    end

    // Lane buffers, one bank each behind a shared read port
    logic         issue, rd_ready, rd_valid, rd_corrected, rd_uncorrectable;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] rd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    ram72 #(.DEPTH(LANE_BUFFER_DEPTH), .AW(BW), .WORDS(2), .BANKS(LANES)) buffer (
        .clk, .rst, .scrub_enable(1'b1),
        .wr_en(staged), .wr_addr(staged_addr), .wr_data(staged_data),
        .rd_en(issue), .rd_bank(c.head_lane), .rd_addr(c.issue_pointer[BW-1:0]),
        .rd_ready, .rd_valid, .rd_data, .rd_corrected, .rd_uncorrectable,
        .scrub_corrected(scrub_corrected[0]), .scrub_uncorrectable(scrub_uncorrectable[0])
    );

    // Order queue
    logic        oq_push, oq_read, oq_rd_ready, oq_rd_valid, oq_rd_uncorrectable;
    /* verilator lint_off UNUSEDSIGNAL */
    // An entry holds only the lane and the sequence number
    logic [63:0] oq_rd_data;
    // Corrected reads need no action because the RAM repairs and counts the words
    logic        oq_rd_corrected, rd_corrected_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rd_corrected_unused = rd_corrected;

    // Keep room for the entry of the current cycle, as for the lane buffers
    assign oq_ready = !rst && !flush && c.oq_space;
    assign oq_push  = oq_valid && oq_ready;

    ram72 #(.DEPTH(512), .AW(9)) order_queue (
        .clk, .rst, .scrub_enable(1'b1),
        .wr_en(oq_push), .wr_addr(c.oq_wr_pointer[8:0]), .wr_data(64'({oq_lane, oq_seq})),
        .rd_en(oq_read), .rd_bank(1'b0), .rd_addr(c.oq_rd_pointer[8:0]),
        .rd_ready(oq_rd_ready), .rd_valid(oq_rd_valid), .rd_data(oq_rd_data),
        .rd_corrected(oq_rd_corrected), .rd_uncorrectable(oq_rd_uncorrectable),
        .scrub_corrected(scrub_corrected[1]), .scrub_uncorrectable(scrub_uncorrectable[1])
    );

    // Output FIFO, sized to the read credit. Every live response is written at the write pointer, and
    // only an edge advances it, so the write enable depends on voted state alone.
    logic        live, end_of_piece, out_write, out_pop;
    logic [79:0] out_storage [OUT_DEPTH];
    logic [79:0] out_word;

    always_ff @(posedge clk)
        if (out_write) out_storage[c.out_wr_pointer[OW-1:0]] <= rd_data[79:0];

    assign out_word = out_storage[c.out_rd_pointer[OW-1:0]];

    // Encode the edge again on its way out
    secded_enc encode0 (.data(out_word[63:0]), .code(edge_code0));
    secded_enc encode1 (.data({48'd0, out_word[79:64]}), .code(edge_code1));
    assign edge_valid = !rst && !flush && c.out_wr_pointer != c.out_rd_pointer;
    assign out_pop    = edge_valid && edge_ready;

    // Responses after the head piece's end-of-piece record belong to it no more
    assign live         = rd_valid && c.stale == '0 && !flush;
    assign end_of_piece = live && rd_data[80];
    assign out_write    = live;

    // Issue from voted state only, because the read enable steers the address of every bank.
    // A read issued with the end-of-piece record is stale and dropped.
    logic take_next, all_empty;

    assign issue = c.head_valid && c.available && c.pending != PW'(OUT_DEPTH) && rd_ready && !flush;

    assign take_next = c.next_valid && (!c.head_valid || end_of_piece);
    assign oq_read   = !flush && !c.oq_busy && !c.next_valid && oq_rd_ready &&
                       c.oq_wr_pointer != c.oq_rd_pointer;

    always_comb begin
        all_empty = 1'b1;
        for (int l = 0; l < LANES; l++)
            if (wr_pointer[l] != rd_pointer[l]) all_empty = 1'b0;
    end

    // Step the pointers. A flush empties each buffer by moving its read pointer up to its write pointer,
    // which costs less than clearing both.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            wr_pointer_next[l] = wr_pointer[l] + (BW + 1)'(write[l]);
            rd_pointer_next[l] = rd_pointer[l];
            if (live && c.head_lane == LANE_BITS'(l)) rd_pointer_next[l] = rd_pointer[l] + 1'b1;
            if (flush) rd_pointer_next[l] = wr_pointer[l];
        end
    end

    always_comb begin
        n = c;
        n.drained       = 1'b0;
        n.mismatch      = 1'b0;
        n.uncorrectable = 1'b0;

        // Order queue and head prefetch
        if (oq_push) n.oq_wr_pointer = c.oq_wr_pointer + 1'b1;
        if (oq_read) begin
            n.oq_rd_pointer = c.oq_rd_pointer + 1'b1;
            n.oq_busy       = 1'b1;
        end
        if (take_next) n.next_valid = 1'b0;
        if (c.oq_busy && oq_rd_valid) begin
            n.oq_busy    = 1'b0;
            n.next_valid = 1'b1;
            n.next_lane  = oq_rd_data[16 +: LANE_BITS];
            n.next_seq   = oq_rd_data[15:0];
            if (oq_rd_uncorrectable) n.uncorrectable = 1'b1;
        end

        n.oq_space = 10'(c.oq_wr_pointer - c.oq_rd_pointer) < 10'd511;

        // Issue reads and track them
        if (issue) n.issue_pointer = c.issue_pointer + 1'b1;
        n.in_flight = c.in_flight + PW'(issue) - PW'(rd_valid);
        if (rd_valid && c.stale != '0) n.stale = c.stale - 1'b1;

        // Count a pop a cycle late, which keeps the output handshake off the credit logic
        n.popped  = out_pop;
        n.pending = c.pending + PW'(issue) - PW'(rd_valid && !live) - PW'(end_of_piece) - PW'(c.popped);

        if (out_write && !end_of_piece) n.out_wr_pointer = c.out_wr_pointer + 1'b1;
        if (out_pop) n.out_rd_pointer = c.out_rd_pointer + 1'b1;

        if (live && rd_uncorrectable) n.uncorrectable = 1'b1;

        // Close the head piece, leaving every read still in flight stale
        if (end_of_piece) begin
            n.stale      = n.in_flight;
            n.head_valid = 1'b0;
            if (rd_data[111:96] != c.head_seq) n.mismatch = 1'b1;
        end
        // Take the new head's read pointer from voted state rather than from rd_pointer_next, to keep the
        // result path out of it. With a head open, its end-of-piece record is the one live result this cycle.
        if (take_next) begin
            n.head_valid    = 1'b1;
            n.head_lane     = c.next_lane;
            n.head_seq      = c.next_seq;
            n.issue_pointer = rd_pointer[c.next_lane] + (BW + 1)'(c.head_valid && c.next_lane == c.head_lane);
        end

        // Note whether the head lane holds an entry past the issue pointer, seeing a write one cycle late.
        // A new head waits a cycle, so its pointer does not pass through this compare.
        n.available = c.head_valid && !end_of_piece && !take_next &&
                      c.issue_pointer + (BW + 1)'(issue) != wr_pointer[c.head_lane];

        // Report the end of the frame
        if (c.popped) n.edge_count = c.edge_count + 1'b1;
        if (c.drained || frame_start) n.edge_count = '0;
        if (fetch_done) n.done_seen = 1'b1;
        if (c.done_seen && !c.head_valid && !c.next_valid && !c.oq_busy && c.pending == '0 && !c.popped &&
            c.oq_wr_pointer == c.oq_rd_pointer && all_empty) begin
            n.done_seen = 1'b0;
            n.drained   = 1'b1;
        end

        // Keep the count through a flush, so an aborted frame reports the edges it sent. Reads still in
        // flight come back stale and keep their credit until then.
        if (flush) begin
            n = '0;
            n.in_flight  = c.in_flight - PW'(rd_valid);
            n.stale      = c.in_flight - PW'(rd_valid);
            n.pending    = c.in_flight - PW'(rd_valid);
            n.edge_count = c.popped ? c.edge_count + 1'b1 : c.edge_count;
        end
    end

    assign frame_drained       = c.drained;
    assign frame_edge_count    = c.edge_count;
    assign seq_mismatch        = c.mismatch;
    assign merge_uncorrectable = c.uncorrectable;

endmodule
