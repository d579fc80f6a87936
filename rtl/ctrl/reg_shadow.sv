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

    localparam logic [1:0] H_IDLE = 2'd0;
    localparam logic [1:0] H_READ = 2'd1;
    localparam logic [1:0] H_RMW  = 2'd2;
    localparam logic [1:0] H_ZERO = 2'd3;

    // Styles that read as zero until their first write; a reset or CLEAR marks all 64
    logic [63:0] cleared, cleared_next;

    tmr_reg #(.WIDTH(64), .RESET('1)) cleared_reg (.clk, .rst, .d(cleared_next), .q(cleared));

    // Host operation state
    logic [1:0]  host_state, host_state_next;
    logic [8:0]  op_addr, op_addr_next;
    logic [1:0]  zero_count, zero_count_next;
    logic [31:0] op_data;

    tmr_reg #(.WIDTH(2)) host_state_reg (.clk, .rst, .d(host_state_next), .q(host_state));
    tmr_reg #(.WIDTH(9)) op_addr_reg    (.clk, .rst, .d(op_addr_next),    .q(op_addr));
    tmr_reg #(.WIDTH(2)) zero_count_reg (.clk, .rst, .d(zero_count_next), .q(zero_count));

    // Copy state; one read is in flight at a time, and a copy read still in flight when a new copy starts
    // is dropped. The word's index and whether its style reads as zero are kept from the issue.
    logic       copy_active, copy_active_next;
    logic [8:0] copy_index, copy_index_next;
    logic       busy, busy_next, for_copy, for_copy_next, stale, stale_next;
    logic [7:0] result_index, result_index_next;
    logic       result_zero, result_zero_next;

    tmr_reg #(.WIDTH(22)) copy_reg (
        .clk, .rst,
        .d({copy_active_next, copy_index_next, busy_next, for_copy_next, stale_next, result_index_next,
            result_zero_next}),
        .q({copy_active, copy_index, busy, for_copy, stale, result_index, result_zero})
    );

    // Table
    logic        wr_en, rd_en, rd_ready, rd_valid, rd_uncorrectable;
    logic [7:0]  wr_addr, rd_addr;
    logic [63:0] wr_data, rd_data;

    /* verilator lint_off UNUSEDSIGNAL */
    // A corrected read needs no action
    logic        rd_corrected;
    /* verilator lint_on UNUSEDSIGNAL */

    ram72 #(.DEPTH(256), .AW(8)) table_ram (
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

    // Step host operations; a host read of the table goes ahead of the copy
    logic host_issue, host_result, copy_issue, copy_result;

    assign host_result = rd_valid && !for_copy;
    assign copy_result = rd_valid && for_copy;

    always_comb begin
        host_state_next = host_state;
        op_addr_next    = op_addr;
        zero_count_next = zero_count;
        cleared_next    = cleared;
        host_issue      = 1'b0;
        host_done       = 1'b0;
        host_rdata      = '0;
        wr_en           = 1'b0;
        wr_addr         = op_addr[8:1];
        wr_data         = merge(rd_data, op_addr[0], op_data);

        case (host_state)
            H_IDLE:
                if (host_read) begin
                    op_addr_next = host_addr;
                    if (cleared[host_addr[8:3]]) begin
                        host_done = 1'b1;
                    end else begin
                        host_state_next = H_READ;
                    end
                end else if (host_write) begin
                    op_addr_next    = host_addr;
                    zero_count_next = '0;
                    host_state_next = cleared[host_addr[8:3]] ? H_ZERO : H_RMW;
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

            // Write the word back with the new half as it comes out of the RAM
            H_RMW: begin
                host_issue = !busy && rd_ready;
                if (host_result) begin
                    wr_en           = 1'b1;
                    host_state_next = H_IDLE;
                end
            end

            // Write all four words of a cleared style, the addressed one merged into zero
            default: begin
                wr_en           = 1'b1;
                wr_addr         = {op_addr[8:3], zero_count};
                wr_data         = (zero_count == op_addr[2:1]) ? merge('0, op_addr[0], op_data) : '0;
                zero_count_next = zero_count + 1'b1;
                if (zero_count == 2'd3) begin
                    cleared_next[op_addr[8:3]] = 1'b0;
                    host_state_next            = H_IDLE;
                end
            end
        endcase

        if (clear) cleared_next = '1;
    end

    assign host_uncorrectable = host_result && rd_uncorrectable;

    // Read the copy in cycles the host leaves free, while the crossing FIFO has room for the word
    assign copy_issue = copy_active && copy_index != 9'd256 && !busy && rd_ready && !host_issue && copy_ready;
    assign rd_en      = host_issue || copy_issue;
    assign rd_addr    = host_issue ? op_addr[8:1] : copy_index[7:0];

    always_comb begin
        busy_next        = (busy && !rd_valid) || rd_en;
        for_copy_next    = rd_en ? copy_issue : for_copy;
        result_index_next = copy_issue ? copy_index[7:0] : result_index;
        result_zero_next  = copy_issue ? cleared[copy_index[7:2]] : result_zero;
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

    // Send an uncorrectable word as a codeword with two check bits flipped, and a cleared style as zero
    logic [71:0] encoded;

    secded_enc copy_encoder (.data(rd_data), .code(encoded));

    assign copy_valid = copy_result && copy_active && !stale && !copy_abort;
    assign copy_addr  = result_index;
    assign copy_code  = result_zero ? '0 : encoded ^ {6'd0, rd_uncorrectable, rd_uncorrectable, 64'd0};

endmodule
