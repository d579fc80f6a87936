// Shadow style table

module reg_shadow (
    input  logic        clk,
    input  logic        rst,

    input  logic        host_write,
    input  logic        host_read,
    input  logic [8:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_done,
    output logic [31:0] host_rdata,
    output logic        host_uncorrectable,
    input  logic        clear,

    input  logic        copy_start,
    input  logic        copy_abort,
    output logic        copy_valid,
    input  logic        copy_ready,
    output logic [7:0]  copy_addr,
    output logic [71:0] copy_code,

    output logic        scrub_corrected,
    output logic        scrub_uncorrectable
);

    localparam logic [2:0] H_IDLE  = 3'd0;
    localparam logic [2:0] H_READ  = 3'd1;
    localparam logic [2:0] H_RMW   = 3'd2;
    localparam logic [2:0] H_ZERO  = 3'd3;
    localparam logic [2:0] H_WRITE = 3'd4;

    // Mark groups of four styles that read as zero until the first write to one of them. The first write
    // zeroes the group's 16 words and takes 18 clocks, while the next host access is at least 26 clocks away.
    logic [15:0] cleared, cleared_next;

    tmr_reg #(.WIDTH(16), .RESET('1)) cleared_reg (.clk, .rst, .d(cleared_next), .q(cleared));

    // Host operation state
    logic [2:0]  host_state, host_state_next;
    logic [8:0]  op_addr, op_addr_next;
    logic [3:0]  zero_count, zero_count_next;
    logic [31:0] op_data;

    tmr_reg #(.WIDTH(3)) host_state_reg (.clk, .rst, .d(host_state_next), .q(host_state));
    tmr_reg #(.WIDTH(9)) op_addr_reg    (.clk, .rst, .d(op_addr_next),    .q(op_addr));
    tmr_reg #(.WIDTH(4)) zero_count_reg (.clk, .rst, .d(zero_count_next), .q(zero_count));

    // Copy state; one read is in flight at a time, and a copy read still in flight when a new copy starts
    // is dropped. The word's index is kept from the issue.
    logic       copy_active, copy_active_next;
    logic [8:0] copy_index, copy_index_next;
    logic       busy, busy_next, for_copy, for_copy_next, stale, stale_next;
    logic [7:0] result_index, result_index_next;

    tmr_reg #(.WIDTH(21)) copy_reg (
        .clk, .rst,
        .d({copy_active_next, copy_index_next, busy_next, for_copy_next, stale_next, result_index_next}),
        .q({copy_active, copy_index, busy, for_copy, stale, result_index})
    );

    // Keep the table in the lower half of a RAM that takes two block RAMs like one of 256 words. Word 256 is
    // never written and stays zero, and the copy reads it for a word of a cleared group instead of masking the
    // word. A depth of 257 would do as well, but the fault injection bench wants a power of two.
    logic        wr_en, rd_en, rd_ready, rd_valid, rd_uncorrectable;
    logic [8:0]  wr_addr, rd_addr;
    logic [63:0] wr_data, rd_data;

    /* verilator lint_off UNUSEDSIGNAL */
    // A corrected read needs no action
    logic        rd_corrected;
    /* verilator lint_on UNUSEDSIGNAL */

    ram72 #(.DEPTH(512), .AW(9)) table_ram (
        .clk, .rst, .scrub_enable(1'b1),
        .wr_en, .wr_addr, .wr_data,
        .rd_en, .rd_bank(1'b0), .rd_addr, .rd_ready, .rd_valid, .rd_data, .rd_corrected, .rd_uncorrectable,
        .scrub_corrected, .scrub_uncorrectable
    );

    // Merge one half into a word
    function automatic logic [63:0] merge(input logic [63:0] word, input logic upper, input logic [31:0] half);
        return upper ? {half, word[31:0]} : {word[63:32], half};
    endfunction

    // Keep the write data
    always_ff @(posedge clk)
        if (host_state == H_IDLE && host_write) op_data <= host_wdata;

    // Split the results between host and copy
    logic host_issue, host_result, copy_issue, copy_result;

    assign host_result = rd_valid && !for_copy;
    assign copy_result = rd_valid && for_copy;

    // Look up the cleared flag for a new host access, or else for the copy, which waits in that cycle
    logic       host_arrival, group_cleared;
    logic [3:0] lookup_group;

    assign host_arrival  = host_state == H_IDLE && (host_read || host_write);
    assign lookup_group  = host_arrival ? host_addr[8:5] : copy_index[7:4];
    assign group_cleared = cleared[lookup_group];

    // Write the table only from a register, because synthesis folds a merge on the way into the RAM's write
    // encoder into its XOR trees at a cost of about 250 LUTs. The word is zero while a group is zeroed.
    logic [63:0] write_word;
    logic        zero_last;

    assign zero_last = host_state == H_ZERO && zero_count == 4'd15;

    always_ff @(posedge clk)
        if (host_state == H_IDLE)
            write_word <= '0;
        else if ((host_state == H_RMW && host_result) || zero_last)
            write_word <= merge(host_state == H_RMW ? rd_data : '0, op_addr[0], op_data);

    // Step host operations; a host read of the table goes ahead of the copy
    always_comb begin
        host_state_next = host_state;
        op_addr_next    = op_addr;
        zero_count_next = zero_count;
        cleared_next    = cleared;
        host_issue      = 1'b0;
        host_done       = 1'b0;
        host_rdata      = '0;
        wr_en           = 1'b0;
        wr_addr         = {1'b0, op_addr[8:1]};
        wr_data         = write_word;

        case (host_state)
            H_IDLE:
                if (host_read) begin
                    op_addr_next = host_addr;
                    if (group_cleared) begin
                        host_done = 1'b1;
                    end else begin
                        host_state_next = H_READ;
                    end
                end else if (host_write) begin
                    op_addr_next    = host_addr;
                    zero_count_next = '0;
                    host_state_next = group_cleared ? H_ZERO : H_RMW;
                end

            // Issue the read when the port is free, then wait for its word
            H_READ: begin
                host_issue = !busy && rd_ready;
                if (host_result) begin
                    host_done       = 1'b1;
                    host_rdata      = op_addr[0] ? rd_data[63:32] : rd_data[31:0];
                    host_state_next = H_IDLE;
                end
            end

            // Read the word, merge the new half into it, and write it back a clock later
            H_RMW: begin
                host_issue = !busy && rd_ready;
                if (host_result) host_state_next = H_WRITE;
            end

            H_WRITE: begin
                wr_en           = 1'b1;
                host_state_next = H_IDLE;
            end

            // Zero the 16 words of a cleared group, then write the addressed word with its new half
            H_ZERO: begin
                wr_en           = 1'b1;
                wr_addr         = {1'b0, op_addr[8:5], zero_count};
                zero_count_next = zero_count + 1'b1;
                if (zero_last) begin
                    cleared_next[op_addr[8:5]] = 1'b0;
                    host_state_next            = H_WRITE;
                end
            end

            default:
                host_state_next = H_IDLE;
        endcase

        if (clear) cleared_next = '1;
    end

    assign host_uncorrectable = host_result && rd_uncorrectable;

    // Read the copy in cycles the host leaves free, while the crossing FIFO has room for the word
    assign copy_issue = copy_active && copy_index != 9'd256 && !busy && rd_ready && !host_issue && !host_arrival &&
                        copy_ready;
    assign rd_en      = host_issue || copy_issue;
    assign rd_addr    = host_issue ? {1'b0, op_addr[8:1]} : group_cleared ? 9'd256 : {1'b0, copy_index[7:0]};

    always_comb begin
        busy_next        = (busy && !rd_valid) || rd_en;
        for_copy_next    = rd_en ? copy_issue : for_copy;
        result_index_next = copy_issue ? copy_index[7:0] : result_index;
        stale_next       = stale && !copy_result;
        copy_active_next = copy_active;
        copy_index_next  = copy_index + 9'(copy_issue);
        if (copy_result && !stale && copy_index == 9'd256) copy_active_next = 1'b0;
        if (copy_start) begin
            copy_active_next = 1'b1;
            copy_index_next  = '0;
            stale_next       = busy && for_copy && !copy_result;
        end
        if (copy_abort) copy_active_next = 1'b0;
    end

    // Send an uncorrectable word as a codeword with two check bits flipped
    logic [71:0] encoded;

    secded_enc copy_encoder (.data(rd_data), .code(encoded));

    assign copy_valid = copy_result && copy_active && !stale && !copy_abort;
    assign copy_addr  = result_index;
    assign copy_code  = encoded ^ {6'd0, rd_uncorrectable, rd_uncorrectable, 64'd0};

endmodule
