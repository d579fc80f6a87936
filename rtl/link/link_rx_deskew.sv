// Input link lane deskew on the align column

module link_rx_deskew (
    input  logic        clk,
    input  logic        rst,

    input  logic [7:0]  lane_valid,
    input  logic [7:0]  lane_align,
    input  logic [63:0] lane_data,
    input  logic [7:0]  lane_k,
    input  logic [7:0]  lane_error,
    input  logic [7:0]  lane_aligned,

    output logic        column_valid,
    output logic [63:0] column_data,
    output logic        column_start,
    output logic        column_end,
    output logic        column_payload,
    output logic        deskewed
);

    // Queue state: one write pointer per lane, one read pointer for all, and a flag per lane that its align
    // symbol has been written since the deskew was lost
    logic [7:0][2:0] wr_pointer, wr_pointer_next;
    logic [2:0]      rd_pointer, rd_pointer_next;
    logic [7:0]      armed, armed_next;
    logic            deskewed_next, popped, pop, all_aligned, overflowed;
    logic [7:0]      overflow;

    tmr_reg #(.WIDTH(8 * 3)) wr_pointer_reg (.clk, .rst, .d(wr_pointer_next), .q(wr_pointer));
    tmr_reg #(.WIDTH(3 + 8 + 1 + 1 + 1 + 1)) rd_pointer_reg (
        .clk, .rst,
        .d({rd_pointer_next, armed_next, deskewed_next, pop, &lane_aligned, |overflow}),
        .q({rd_pointer, armed, deskewed, popped, all_aligned, overflowed})
    );

    // Queue each lane's symbols, marking the align symbol on the way in. Before the deskew a lane writes
    // nothing until its first align symbol, so every queue then starts with one.
    logic [7:0]  head_k, head_error, head_mark, push, stored;
    logic [63:0] head_data;

    for (genvar i = 0; i < 8; i++) begin : lane
        logic [10:0] storage [4];

        assign push[i] = lane_valid[i] && (deskewed || armed[i] || lane_align[i]);

        always_ff @(posedge clk)
            if (push[i]) storage[wr_pointer[i][1:0]] <= {lane_align[i], lane_error[i], lane_k[i], lane_data[8*i +: 8]};

        assign {head_mark[i], head_error[i], head_k[i], head_data[8*i +: 8]} = storage[rd_pointer[1:0]];

        assign stored[i]   = wr_pointer[i] != rd_pointer;
        assign overflow[i] = push[i] && (wr_pointer[i] ^ rd_pointer) == 3'b100;
    end

    // Take a column when every lane has a symbol, at most every other cycle, so the parser can run its CRC
    // over two cycles. An align symbol on some lanes but not all, an overflow or a lane out of alignment loses
    // the deskew and empties the queues. The align symbols are judged on the column register, a cycle after
    // the pop, and the alignment and overflows a cycle late too, to keep them out of the pointer logic; a
    // push into a full queue overwrites the head then, which nothing reads before the queues are emptied.
    logic [7:0] popped_mark;
    logic       all_stored, lost;

    assign all_stored = &stored;
    assign pop        = all_stored && !popped && !lost;
    assign lost       = (popped && |popped_mark && !(&popped_mark)) || overflowed || !all_aligned;

    always_comb begin
        deskewed_next   = deskewed || all_stored;
        armed_next      = armed | (lane_valid & lane_align);
        rd_pointer_next = rd_pointer + 3'(pop);
        for (int i = 0; i < 8; i++) wr_pointer_next[i] = wr_pointer[i] + 3'(push[i]);
        if (lost) begin
            deskewed_next   = 1'b0;
            armed_next      = '0;
            rd_pointer_next = '0;
            wr_pointer_next = '0;
        end
    end

    // Register the column with its class, so the parser starts from flops
    function automatic logic every_byte(input logic [63:0] data, input logic [7:0] value);
        for (int i = 0; i < 8; i++) if (data[8*i +: 8] != value) return 1'b0;
        return 1'b1;
    endfunction

    always_ff @(posedge clk)
        if (pop) begin
            popped_mark    <= head_mark;
            column_data    <= head_data;
            column_start   <= !(|head_error) && (&head_k) && every_byte(head_data, 8'hFB);
            column_end     <= !(|head_error) && (&head_k) && every_byte(head_data, 8'hFD);
            column_payload <= !(|head_error) && head_k == 8'h00;
        end

    tmr_reg #(.WIDTH(1)) column_valid_reg (.clk, .rst, .d(pop && deskewed), .q(column_valid));

endmodule
