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

    // Choose the read of this cycle
    logic          run, read_take, scrub_take, scrub_check, scrub_last;
    logic [BW-1:0] read_bank;
    logic [AW-1:0] read_addr;

    assign run         = !state[0];
    assign rd_ready    = run && !rst;
    assign read_take   = rd_en && rd_ready;
    assign scrub_take  = scrub_enable && run && phase == '0 && !rd_en;
    assign scrub_check = phase == PW'(LATENCY - 1);
    assign scrub_last  = phase == PW'(LATENCY);
    assign read_bank   = rd_en ? rd_bank : scrub_bank;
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

    // Hold a write-back through the write port while the bank is written
    logic write_wait;

    function automatic logic bank_written(input logic [BW-1:0] bank);
        return BANKS == 1 ? wr_en[0] : wr_en[bank];
    endfunction

    assign write_wait = !DUAL_PORT && !scrub_void && bank_written(scrub_bank);

    // Banks and words
    logic [BANKS-1:0][WORDS-1:0][71:0] bank_code;

    for (genvar b = 0; b < BANKS; b++) begin : bank
        logic bank_read, bank_clear, bank_write_back;

        // Clear the outputs of the banks not read, so that the read multiplexer is an OR, and hold them all
        // while the reader is stalled
        assign bank_read       = (rd_en || scrub_take) && run && (BANKS == 1 || read_bank == BW'(b));
        assign bank_clear      = run && !bank_read;

        // Compare only this bank's write address, to keep the other banks out of the enable path, and never let
        // the enables of the two ports exclude each other, or synthesis merges them into one port with a
        // multiplexer
        if (DUAL_PORT) begin : second_port
            assign bank_write_back = state == WRITE && !scrub_void && !(wr_en[b] && wr_addr[b] == scrub_addr)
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
                logic [71:0]   write_code;
                logic [AW-1:0] port_addr;

                secded_enc encoder (.data(wr_data[b][64*w +: 64]), .code(write_code));

                assign port_addr = state == WRITE ? scrub_addr : read_addr;

                always_ff @(posedge clk) begin
`ifndef SYNTHESIS
                    if (inject_request && inject_bank == b && inject_word == w && inject_address < DEPTH)
                        store[inject_address] <= store[inject_address] ^ inject_mask;
`endif
                    if (wr_en[b]) store[wr_addr[b]] <= write_code;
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
                logic [71:0]   write_code;

                assign array_we     = wr_en[b] || bank_write_back;
                assign array_waddr  = wr_en[b] ? wr_addr[b] : scrub_addr;
                assign encoder_data = wr_en[b] ? wr_data[b][64*w +: 64] : code3[w][63:0];

                secded_enc encoder (.data(encoder_data), .code(write_code));

                always_ff @(posedge clk) begin
`ifndef SYNTHESIS
                    if (inject_request && inject_bank == b && inject_word == w && inject_address < DEPTH)
                        store[inject_address] <= store[inject_address] ^ inject_mask;
`endif
                    if (array_we) store[array_waddr] <= write_code;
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
        // Only the check bits of the recoded word are needed
        /* verilator lint_off UNUSEDSIGNAL */
        logic [71:0] recoded;
        /* verilator lint_on UNUSEDSIGNAL */

        secded_enc encoder (.data(stage2_code[w][63:0]), .code(recoded));

        assign syndrome2[w] = recoded[71:64] ^ stage2_code[w][71:64];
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
