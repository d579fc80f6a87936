// Input link lane: gearbox, comma alignment and disparity

module link_rx_lane (
    input  logic       clk,
    input  logic       rst,
    input  logic [3:0] bits,

    // Decoder shared with the other lane of the pair. The lanes take turns cycle by cycle to hand their held
    // symbol to it, and its results for a turn arrive in the next cycle.
    output logic [9:0] held_code,
    input  logic       decode_turn,
    input  logic [7:0] decoded_data,
    input  logic       decoded_k,
    input  logic       decoded_valid_minus,
    input  logic       decoded_valid_plus,
    input  logic       decoded_rd_fixed,
    input  logic       decoded_rd_value,
    input  logic       decoded_comma,

    output logic       symbol_valid,
    output logic       symbol_align,
    output logic [7:0] symbol_data,
    output logic       symbol_k,
    output logic       symbol_error,
    output logic       aligned
);

    localparam logic [1:0] HUNT    = 2'd0;
    localparam logic [1:0] ACQUIRE = 2'd1;
    localparam logic [1:0] LOCKED  = 2'd2;

    // Keep the last 14 bits, oldest in bit 0; bit n here is bit n + 6 of the 20-bit window the start counts in
    logic [9:0]  older;
    logic [13:0] recent;

    assign recent = {bits, older};

    // Clear the history in reset, so that four-state simulation sees no unknown symbol during the hunt
    always_ff @(posedge clk or posedge rst)
        if (rst) older <= '0;
        else     older <= recent[13:4];

    // Start of the next symbol in the 20-bit window; a symbol is taken when the whole of it is there
    logic [4:0] start, start_next;
    logic       take, slip;

    tmr_reg #(.WIDTH(5), .RESET(5'd6)) start_reg (.clk, .rst, .d(start_next), .q(start));

    assign take = start <= 5'd10;

    // Cut the symbol out
    logic [9:0] code;

    // A symbol is taken only at starts 6 to 10, since the start begins at 6 and moves by 6 after a take and by
    // minus 4 or minus 3 otherwise. Their low three bits differ, so the selector reads only those.
    always_comb
        for (int i = 0; i < 10; i++)
            code[i] = start[2] ? (start[0] ? recent[i + 1] : recent[i])
                               : (start[1] ? recent[i + 4] : start[0] ? recent[i + 3] : recent[i + 2]);

`ifndef SYNTHESIS
    // Check the start range that the selector relies on; the check reads rst as data, which lint flags
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!rst && take) assert (start >= 5'd6) else $error("symbol start %0d below 6", start);
    /* verilator lint_on SYNCASYNCNET */
`endif

    // Hold every taken symbol; symbols are two or three cycles apart, so each stage below holds at most one
    always_ff @(posedge clk)
        if (take) held_code <= code;

    // Look for the comma on the held symbol rather than on the cut, which would repeat the cut's multiplexers
    logic comma;

    assign comma = held_code[6:0] == 7'b1111100 || held_code[6:0] == 7'b0000011;

    // Symbol flags: taken in the last cycle, waiting for its turn, in the decoder, decoded in the last cycle
    logic taken, waiting, decoding, decoded, taken_next, waiting_next, decoding_next;

    tmr_reg #(.WIDTH(4)) flag_reg (
        .clk, .rst,
        .d({taken_next, waiting_next, decoding_next, decoding}),
        .q({taken, waiting, decoding, decoded})
    );

    // Alignment state
    logic [1:0] state, state_next;
    logic [1:0] count, count_next;
    logic [1:0] good_run, good_run_next;

    tmr_reg #(.WIDTH(6)) align_reg (
        .clk, .rst,
        .d({state_next, count_next, good_run_next}),
        .q({state, count, good_run})
    );

    // Hunt on the held symbol a cycle after the take: stay on a comma, otherwise move one bit. No symbol is
    // taken in that cycle, because the start has just moved past 10.
    logic hunting, keep;

    assign hunting    = taken && state == HUNT;
    assign slip       = hunting && !comma;
    assign keep       = taken && (state != HUNT || comma);

    assign start_next    = take ? start + 5'd6 : slip ? start - 5'd3 : start - 5'd4;
    assign taken_next    = take;
    assign waiting_next  = keep && !decode_turn;
    assign decoding_next = decode_turn && (keep || waiting);

    // Take the decoder's results; the next symbol's turn is at least two cycles later
    logic judged_minus, judged_plus, judged_fixed, judged_value, judged_comma;

    always_ff @(posedge clk)
        if (decoding) begin
            symbol_data  <= decoded_data;
            symbol_k     <= decoded_k;
            judged_minus <= decoded_valid_minus;
            judged_plus  <= decoded_valid_plus;
            judged_fixed <= decoded_rd_fixed;
            judged_value <= decoded_rd_value;
            judged_comma <= decoded_comma;
        end

    // Follow the running disparity; a code group is invalid when it is not valid at the current one
    logic rd, invalid;

    assign invalid = rd ? !judged_plus : !judged_minus;

    tmr_reg #(.WIDTH(1)) rd_reg (.clk, .rst, .d((decoded && judged_fixed) ? judged_value : rd), .q(rd));

    // Step the alignment state: leave the hunt on a comma, judge each kept symbol after its decode
    always_comb begin
        state_next    = state;
        count_next    = count;
        good_run_next = good_run;
        if (hunting) begin
            if (comma) begin
                state_next = ACQUIRE;
                count_next = 2'd0;
            end
        end else if (decoded)
            case (state)
                HUNT: ;
                ACQUIRE:
                    if (invalid) begin
                        state_next = HUNT;
                    end else if (judged_comma) begin
                        count_next = count + 2'd1;
                        if (count == 2'd3) begin
                            state_next    = LOCKED;
                            count_next    = 2'd0;
                            good_run_next = 2'd0;
                        end
                    end
                default:
                    if (invalid) begin
                        good_run_next = 2'd0;
                        count_next    = count + 2'd1;
                        if (count == 2'd3) state_next = HUNT;
                    end else begin
                        good_run_next = good_run + 2'd1;
                        if (good_run == 2'd3 && count != 2'd0) count_next = count - 2'd1;
                    end
            endcase
    end

    // Offer the symbol a cycle after its judgement, while the data registers still hold it. The align flag
    // is voted, because the deskew writes its queues on it.
    logic align;

    assign align = symbol_k && !invalid && symbol_data == 8'h7C;

    always_ff @(posedge clk)
        if (decoded) symbol_error <= invalid;

    tmr_reg #(.WIDTH(2)) valid_reg (
        .clk, .rst,
        .d({decoded && state == LOCKED, decoded && align}),
        .q({symbol_valid, symbol_align})
    );

    assign aligned = state == LOCKED;

endmodule
