// SECDED block RAM with shared corrector and scrubber

module ram72 #(
    parameter int DEPTH = 512,
    parameter int AW    = 9,
    parameter int WORDS = 1,
    parameter int BANKS = 1,
    localparam int BW   = BANKS > 1 ? $clog2(BANKS) : 1
) (
    input  logic                           clk,
    input  logic                           rst,
    input  logic                           scrub_enable,

    input  logic [BANKS-1:0]               wr_en,
    input  logic [BANKS-1:0][AW-1:0]       wr_addr,
    input  logic [BANKS-1:0][64*WORDS-1:0] wr_data,

    input  logic                           rd_en,
    input  logic [BW-1:0]                  rd_bank,
    input  logic [AW-1:0]                  rd_addr,
    output logic                           rd_ready,
    output logic                           rd_valid,
    output logic [64*WORDS-1:0]            rd_data,
    output logic                           rd_corrected,
    output logic                           rd_uncorrectable,

    output logic                           scrub_corrected,
    output logic                           scrub_uncorrectable
);

    localparam int KW = WORDS > 1 ? $clog2(WORDS) : 1;

    // Write back through a second port where the arrays are 1024 deep anyway, since a true dual port block RAM
    // is at most 18 bits wide and would double the block RAMs of a shallower memory
    localparam bit DUAL_PORT = DEPTH > 512;

    // Register the OR of each group of four banks where more than four share the read port, because after the
    // 5 ns clock-to-output delay of the block RAM there is no time left to gather them all in one cycle
    localparam int GROUPS  = (BANKS + 3) / 4;
    localparam bit GATHER  = GROUPS > 1;
    localparam int LATENCY = GATHER ? 4 : 3;
    localparam int PW      = $clog2(LATENCY + 1);

    // Give the stall its own state bit, since the block RAM enables hang on it
    localparam logic [1:0] RUN   = 2'b00;
    localparam logic [1:0] DONE  = 2'b10;
    localparam logic [1:0] FIX   = 2'b01;
    localparam logic [1:0] WRITE = 2'b11;

`ifndef SYNTHESIS
    // Upset hook for fault injection, driven by hierarchical reference
    bit          inject_request;
    /* verilator lint_off UNDRIVEN */
    int          inject_bank;
    int          inject_address;
    int          inject_word;
    logic [71:0] inject_mask;
    /* verilator lint_on UNDRIVEN */

    always @(posedge clk) inject_request <= 1'b0;

    // Flip data bits 0 to 2, whose columns 0x07, 0x0B and 0x0D sum to the column of check bit 0, so the word
    // decodes as a corrected one with wrong data, the harmful case in a device
    localparam logic [71:0] COLLISION_MASK = 72'h7;
`endif

    // Control state
    logic [1:0]         state, state_next;
    logic [LATENCY-1:0] valid, valid_next;
    logic [PW-1:0]      phase, phase_next;
    logic               scrub_void, scrub_void_next;
    logic [AW-1:0]      scrub_addr, scrub_addr_next;
    logic [BW-1:0]      scrub_bank, scrub_bank_next;
    logic [KW-1:0]      word, word_next;

    tmr_reg #(.WIDTH(2))       state_reg (.clk, .rst, .d(state_next), .q(state));
    tmr_reg #(.WIDTH(LATENCY)) valid_reg (.clk, .rst, .d(valid_next), .q(valid));
    tmr_reg #(.WIDTH(PW + 1 + AW)) walker_reg (
        .clk, .rst,
        .d({phase_next, scrub_void_next, scrub_addr_next}),
        .q({phase, scrub_void, scrub_addr})
    );

    // Keep a bank number and a word number only where there are several
    if (BANKS > 1) begin : banked
        tmr_reg #(.WIDTH(BW)) bank_reg (.clk, .rst, .d(scrub_bank_next), .q(scrub_bank));
    end else begin : unbanked
        /* verilator lint_off UNUSEDSIGNAL */
        logic bank_next_unused;
        /* verilator lint_on UNUSEDSIGNAL */

        assign bank_next_unused = scrub_bank_next;
        assign scrub_bank       = '0;
    end

    if (WORDS > 1) begin : multiword
        tmr_reg #(.WIDTH(KW)) word_reg (.clk, .rst, .d(word_next), .q(word));
    end else begin : oneword
        /* verilator lint_off UNUSEDSIGNAL */
        logic word_next_unused;
        /* verilator lint_on UNUSEDSIGNAL */

        assign word_next_unused = word_next;
        assign word             = '0;
    end

    // Build the column of each data bit, as secded_enc does
    function automatic logic [7:0] code_column(input int position);
        int rank;
        int wanted;
        rank   = 0;
        wanted = (position < 56) ? 3 : 5;
        for (int value = 0; value < 256; value++) begin
            if ($countones(8'(value)) == wanted) begin
                if (rank == ((position < 56) ? position : position - 56)) return 8'(value);
                rank++;
            end
        end
        return 8'h00;
    endfunction

    function automatic logic [64*8-1:0] code_columns();
        for (int j = 0; j < 64; j++) code_columns[8*j +: 8] = code_column(j);
    endfunction

    localparam logic [64*8-1:0] COLUMN = code_columns();

    // Pair off data bits into groups of four whose columns share two rows, taking the row pairs in order, so
    // that one LUT of each group serves both rows
    function automatic logic [16*64-1:0] group_masks();
        logic [63:0] taken, members;
        logic [7:0]  column;
        int          group, count;
        group_masks = '0;
        taken       = '0;
        group       = 0;
        for (int a = 0; a < 8; a++)
            for (int b = a + 1; b < 8; b++) begin
                members = '0;
                count   = 0;
                for (int j = 0; j < 64; j++) begin
                    column = COLUMN[8*j +: 8];
                    if (!taken[j] && column[a] && column[b] && group < 16) begin
                        members[j] = 1'b1;
                        count++;
                        if (count == 4) begin
                            group_masks[64*group +: 64] = members;
                            taken   = taken | members;
                            members = '0;
                            count   = 0;
                            group++;
                        end
                    end
                end
            end
    endfunction

    localparam logic [16*64-1:0] GROUP_MASK = group_masks();

    function automatic int group_count();
        group_count = 0;
        for (int g = 0; g < 16; g++)
            if (GROUP_MASK[64*g +: 64] != '0) group_count++;
    endfunction

    localparam int SHARED = group_count();

    // Take into a row each group that covers it, and each data bit of the row that no such group holds
    function automatic logic [7:0] group_rows(input int g);
        group_rows = 8'hFF;
        for (int j = 0; j < 64; j++)
            if (GROUP_MASK[64*g + j]) group_rows = group_rows & COLUMN[8*j +: 8];
    endfunction

    function automatic bit in_row(input int row, input int term);
        logic [7:0] bit_row;
        bit_row = 8'(1 << row);
        if (term >= 64) return (group_rows(term - 64) & bit_row) != '0;
        if ((COLUMN[8*term +: 8] & bit_row) == '0) return 1'b0;
        for (int g = 0; g < SHARED; g++)
            if (GROUP_MASK[64*g + term] && (group_rows(g) & bit_row) != '0) return 1'b0;
        return 1'b1;
    endfunction

    function automatic logic [8*8-1:0] term_counts();
        term_counts = '0;
        for (int row = 0; row < 8; row++)
            for (int t = 0; t < 64 + SHARED; t++)
                if (in_row(row, t)) term_counts[8*row +: 8] = term_counts[8*row +: 8] + 8'd1;
    endfunction

    function automatic logic [8*80*7-1:0] row_terms();
        int count;
        row_terms = '0;
        for (int row = 0; row < 8; row++) begin
            count = 0;
            for (int t = 0; t < 64 + SHARED; t++)
                if (in_row(row, t)) begin
                    row_terms[560*row + 7*count +: 7] = 7'(t);
                    count++;
                end
        end
    endfunction

    localparam logic [8*8-1:0]    ROW_WIDTH = term_counts();
    localparam logic [8*80*7-1:0] ROW_TERMS = row_terms();

    // Width of the next level of a row, where every full set of four becomes one LUT and the rest pass
    function automatic int next_width(input int terms);
        return terms <= 4 ? 1 : terms / 4 + terms % 4;
    endfunction

    function automatic logic [31:0] reduce(input logic [31:0] level, input int terms);
        reduce = '0;
        if (terms <= 4) begin
            reduce[0] = ^level;
        end else begin
            for (int t = 0; t < terms / 4; t++) reduce[t] = ^level[4*t +: 4];
            for (int t = 0; t < terms % 4; t++) reduce[terms / 4 + t] = level[4*(terms / 4) + t];
        end
    endfunction

    // Check bit networks, one per bank and word at the write ports and one per word for the syndrome. The
    // shared groups and the first level of each row are kept nets, because ABC maps the flat XOR trees of
    // secded_enc to about 80 LUT4 and shares no group between rows.
    localparam int CODERS = (BANKS + 1) * WORDS;

    logic [CODERS-1:0][63:0] coder_data  /* verilator split_var */;
    logic [CODERS-1:0][7:0]  coder_check /* verilator split_var */;

    for (genvar k = 0; k < CODERS; k++) begin : coder
        (* keep *) logic [SHARED-1:0] shared;
        logic [SHARED+63:0]           terms;

        for (genvar g = 0; g < SHARED; g++) begin : group
            assign shared[g] = ^(coder_data[k] & GROUP_MASK[64*g +: 64]);
        end

        assign terms = {shared, coder_data[k]};

        for (genvar r = 0; r < 8; r++) begin : row
            localparam int W0 = int'(ROW_WIDTH[8*r +: 8]);
            localparam int W1 = next_width(W0);
            localparam logic [80*7-1:0] INDEX = ROW_TERMS[560*r +: 560];

            logic [W0-1:0]            level0;
            (* keep *) logic [W1-1:0] level1;

            for (genvar t = 0; t < W0; t++) begin : pick
                assign level0[t] = terms[INDEX[7*t +: 7]];
            end

            assign level1            = W1'(reduce(32'(level0), W0));
            assign coder_check[k][r] = ^level1;
        end
    end

    // Choose the read of this cycle
    logic          run, read_take, scrub_take, scrub_check, scrub_last;
    logic [AW-1:0] read_addr;

    assign run         = !state[0];
    assign rd_ready    = run && !rst;
    assign read_take   = rd_en && rd_ready;
    assign scrub_take  = scrub_enable && run && phase == '0 && !rd_en;
    assign scrub_check = phase == PW'(LATENCY - 1);
    assign scrub_last  = phase == PW'(LATENCY);
    assign read_addr   = rd_en ? rd_addr : scrub_addr;

    // Compare the writes with the scrub word
    logic scrub_hit;

    always_comb begin
        scrub_hit = 1'b0;
        for (int b = 0; b < BANKS; b++)
            if (wr_en[b] && wr_addr[b] == scrub_addr && (BANKS == 1 || scrub_bank == BW'(b))) scrub_hit = 1'b1;
    end

    // Shared corrector
    logic [WORDS-1:0][71:0] code3;
    logic [WORDS-1:0][7:0]  syndrome3;
    logic [71:0]            fix_code, corrected_code;
    logic [7:0]             fix_syndrome, check_flip;
    logic [63:0]            data_flip;
    logic                   fix_corrected, fix_uncorrectable;

    assign fix_code     = code3[0];
    assign fix_syndrome = syndrome3[0];

    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] corrector_syndrome;

    // Feed the stored syndrome as the check bits of an all-zero word, so that the decoder's data output is the
    // flip mask and no syndrome is computed twice
    secded_dec corrector (
        .code({fix_syndrome, 64'h0}), .data(data_flip),
        .corrected(fix_corrected), .uncorrectable(fix_uncorrectable),
        .syndrome(corrector_syndrome)
    );
    /* verilator lint_on UNUSEDSIGNAL */

    assign check_flip     = $countones(fix_syndrome) == 1 ? fix_syndrome : 8'h00;
    assign corrected_code = fix_code ^ {check_flip, data_flip};

    // Collect the results of an entry that passes the corrector
    logic found_corrected, found_uncorrectable;

    always_ff @(posedge clk) begin
        if (run) begin
            found_corrected     <= 1'b0;
            found_uncorrectable <= 1'b0;
        end else if (state == FIX) begin
            found_corrected     <= found_corrected || fix_corrected;
            found_uncorrectable <= found_uncorrectable || fix_uncorrectable;
        end
    end

    // Hold a write-back while the writer writes its bank, through the write port at any address and through
    // the second port at an address of the same parity
    logic             write_wait;
    logic [BANKS-1:0] write_parity;

    for (genvar b = 0; b < BANKS; b++) begin : parity
        assign write_parity[b] = wr_addr[b][0];
    end

    function automatic logic bank_conflict(input logic [BW-1:0] number);
        logic written, odd;
        written = BANKS == 1 ? wr_en[0] : wr_en[number];
        odd     = BANKS == 1 ? write_parity[0] : write_parity[number];
        return written && (!DUAL_PORT || odd == scrub_addr[0]);
    endfunction

    assign write_wait = !scrub_void && bank_conflict(scrub_bank);

    // Banks and words
    logic [BANKS-1:0][WORDS-1:0][71:0] bank_code;

    for (genvar b = 0; b < BANKS; b++) begin : bank
        logic bank_read, bank_clear, bank_write_back;

        // Clear the outputs of the banks not read, so that the read multiplexer is an OR, and hold them all
        // while the reader is stalled. Decode both bank numbers ahead of rd_en, which comes late from the
        // caller's issue logic and must pass one LUT only on its way to the block RAM resets.
        logic read_selects, scrub_selects;

        assign read_selects  = BANKS == 1 || rd_bank == BW'(b);
        assign scrub_selects = scrub_enable && phase == '0 && (BANKS == 1 || scrub_bank == BW'(b));
        assign bank_read     = run && (rd_en ? read_selects : scrub_selects);
        assign bank_clear    = run && !bank_read;

        // Compare only bit 0 of this bank's write address, which keeps a same-address write out and leaves one
        // LUT between the writer's voters and the block RAM enables, where a full compare missed 100 MHz.
        // Never let the enables of the two ports exclude each other, or synthesis merges them into one port
        // with a multiplexer.
        if (DUAL_PORT) begin : second_port
            assign bank_write_back = state == WRITE && !scrub_void && !(wr_en[b] && wr_addr[b][0] == scrub_addr[0])
                                     && (BANKS == 1 || scrub_bank == BW'(b));
        end else begin : write_port
            assign bank_write_back = state == WRITE && !scrub_void && !wr_en[b]
                                     && (BANKS == 1 || scrub_bank == BW'(b));
        end

        for (genvar w = 0; w < WORDS; w++) begin : word
            (* no_rw_check *) logic [71:0] store [DEPTH];
            logic [71:0] array_rdata;

            assign bank_code[b][w] = array_rdata;

`ifndef SYNTHESIS
            initial for (int i = 0; i < DEPTH; i++) store[i] = '0;
`endif

            if (DUAL_PORT) begin : dual
                logic [AW-1:0] port_addr;

                assign coder_data[b*WORDS + w] = wr_data[b][64*w +: 64];

                assign port_addr = state == WRITE ? scrub_addr : read_addr;

                always_ff @(posedge clk) begin
`ifndef SYNTHESIS
                    if (inject_request && inject_bank == b && inject_word == w && inject_address < DEPTH)
                        store[inject_address] <= store[inject_address] ^ inject_mask;
`endif
                    if (wr_en[b]) store[wr_addr[b]] <= {coder_check[b*WORDS + w], wr_data[b][64*w +: 64]};
                end

                always_ff @(posedge clk) begin
                    if (bank_write_back) store[port_addr] <= code3[w];
                    else if (bank_clear) array_rdata <= '0;
                    else if (bank_read) begin
                        array_rdata <= store[port_addr];
`ifndef SYNTHESIS
                        // Model a read that meets a write to its own address as a wrong word that decodes as corrected
                        if (wr_en[b] && wr_addr[b] == port_addr) array_rdata <= store[port_addr] ^ COLLISION_MASK;
`endif
                    end
                end
            end else begin : single
                logic          array_we;
                logic [AW-1:0] array_waddr;
                logic [63:0]   encoder_data;

                assign array_we     = wr_en[b] || bank_write_back;
                assign array_waddr  = wr_en[b] ? wr_addr[b] : scrub_addr;
                assign encoder_data = wr_en[b] ? wr_data[b][64*w +: 64] : code3[w][63:0];

                assign coder_data[b*WORDS + w] = encoder_data;

                always_ff @(posedge clk) begin
`ifndef SYNTHESIS
                    if (inject_request && inject_bank == b && inject_word == w && inject_address < DEPTH)
                        store[inject_address] <= store[inject_address] ^ inject_mask;
`endif
                    if (array_we) store[array_waddr] <= {coder_check[b*WORDS + w], encoder_data};
                end

                always_ff @(posedge clk) begin
                    if (bank_clear) array_rdata <= '0;
                    else if (bank_read) begin
                        array_rdata <= store[read_addr];
`ifndef SYNTHESIS
                        // Model a read that meets a write to its own address as a wrong word that decodes as corrected
                        if (array_we && array_waddr == read_addr) array_rdata <= store[read_addr] ^ COLLISION_MASK;
`endif
                    end
                end
            end
        end
    end

    // Gather the banks, by groups of four where there are more
    logic [GROUPS-1:0][WORDS-1:0][71:0] group_code;
    logic [WORDS-1:0][71:0]             gathered_code;

    always_comb begin
        group_code = '0;
        for (int b = 0; b < BANKS; b++) group_code[b / 4] = group_code[b / 4] | bank_code[b];
    end

    if (GATHER) begin : gather
        logic [GROUPS-1:0][WORDS-1:0][71:0] group_reg;

        always_ff @(posedge clk)
            if (run) group_reg <= group_code;

        always_comb begin
            gathered_code = '0;
            for (int g = 0; g < GROUPS; g++) gathered_code = gathered_code | group_reg[g];
        end
    end else begin : direct
        assign gathered_code = group_code[0];
    end

    // Register the read multiplexer
    logic [WORDS-1:0][71:0] stage2_code;

    always_ff @(posedge clk)
        if (run) stage2_code <= gathered_code;

    // Check the syndrome of every word
    logic [WORDS-1:0][7:0] syndrome2;
    logic                  error2;

    for (genvar w = 0; w < WORDS; w++) begin : check
        assign coder_data[BANKS*WORDS + w] = stage2_code[w][63:0];
        assign syndrome2[w]                = coder_check[BANKS*WORDS + w] ^ stage2_code[w][71:64];
    end

    assign error2 = |syndrome2;

    // Advance to the output stage, or rotate its words through the corrector, which then needs no word
    // multiplexer, and have them back in place after one turn
    always_ff @(posedge clk) begin
        if (run) begin
            code3     <= stage2_code;
            syndrome3 <= syndrome2;
        end else if (state == FIX) begin
            for (int w = 0; w < WORDS - 1; w++) begin
                code3[w]     <= code3[w + 1];
                syndrome3[w] <= syndrome3[w + 1];
            end
            code3[WORDS - 1]     <= corrected_code;
            syndrome3[WORDS - 1] <= syndrome3[0];
        end
    end

    for (genvar w = 0; w < WORDS; w++) begin : output_word
        assign rd_data[64*w +: 64] = code3[w][63:0];
    end

    // Step the pipeline and the corrector
    logic needs_fix, last_word;

    assign needs_fix = error2 && (valid[LATENCY-2] || scrub_check && !scrub_void && !scrub_hit);
    assign last_word = word == KW'(WORDS - 1);

    always_comb begin
        state_next = state;
        valid_next = valid;
        word_next  = '0;
        case (state)
            FIX:
                if (!last_word) begin
                    word_next = word + 1'b1;
                end else begin
                    // Write back only a scrub entry that could be corrected, and leave read ones to the walker
                    state_next = scrub_last && !found_uncorrectable && !fix_uncorrectable ? WRITE : DONE;
                end
            WRITE:
                if (!write_wait) state_next = DONE;
            default: begin
                state_next = needs_fix ? FIX : RUN;
                valid_next = {valid[LATENCY-2:0], read_take};
            end
        endcase
    end

    // Step the scrub walker
    logic scrub_done;

    assign scrub_done = run && scrub_last;

    always_comb begin
        phase_next      = phase;
        scrub_void_next = scrub_void || scrub_hit;
        scrub_addr_next = scrub_addr;
        scrub_bank_next = scrub_bank;
        if (scrub_take) begin
            phase_next      = PW'(1);
            scrub_void_next = scrub_hit;
        end else if (phase == '0 || scrub_done) begin
            phase_next      = '0;
            scrub_void_next = 1'b0;
            if (scrub_done) begin
                if (scrub_addr == AW'(DEPTH - 1)) begin
                    scrub_addr_next = '0;
                    if (BANKS > 1) scrub_bank_next = scrub_bank == BW'(BANKS - 1) ? '0 : scrub_bank + 1'b1;
                end else begin
                    scrub_addr_next = scrub_addr + 1'b1;
                end
            end
        end else if (run) begin
            phase_next = phase + 1'b1;
        end
    end

    // Report
    logic report;

    assign report              = state == DONE;
    assign rd_valid            = run && valid[LATENCY-1];
    assign rd_corrected        = rd_valid && report && found_corrected;
    assign rd_uncorrectable    = rd_valid && report && found_uncorrectable;
    assign scrub_corrected     = report && scrub_last && found_corrected && !found_uncorrectable;
    assign scrub_uncorrectable = report && scrub_last && found_uncorrectable;

endmodule
