// SECDED block RAM testbench

module tb_ram72 #(
    parameter int DEPTH = 512,
    parameter int AW    = 9,
    parameter int WORDS = 1,
    parameter int BANKS = 1
);

    `include "check.svh"

    localparam int BW      = BANKS > 1 ? $clog2(BANKS) : 1;
    localparam int DW      = 64 * WORDS;
    localparam int ENTRIES = DEPTH * BANKS;
    localparam int LATENCY = BANKS > 4 ? 4 : 3;

    logic                           clk = 0, rst = 1, scrub_enable = 0;
    logic [BANKS-1:0]               wr_en = '0;
    logic [BANKS-1:0][AW-1:0]       wr_addr = '0;
    logic [BANKS-1:0][DW-1:0]       wr_data = '0;
    logic                           rd_en = 0;
    logic [BW-1:0]                  rd_bank = '0;
    logic [AW-1:0]                  rd_addr = '0;
    logic                           rd_ready, rd_valid, rd_corrected, rd_uncorrectable;
    logic [DW-1:0]                  rd_data;
    logic                           scrub_corrected, scrub_uncorrectable;

    ram72 #(.DEPTH(DEPTH), .AW(AW), .WORDS(WORDS), .BANKS(BANKS)) dut (.*);

    always #5 clk = ~clk;

    // Encode a word from the definition of the code
    function automatic logic [71:0] encode(input logic [63:0] data);
        logic [7:0] check_bits, column;
        int         rank3, rank5;
        check_bits = '0;
        rank3 = 0;
        rank5 = 0;
        for (int value = 0; value < 256; value++) begin
            column = 8'(value);
            if ($countones(column) == 3) begin
                if (data[rank3]) check_bits ^= column;
                rank3++;
            end else if ($countones(column) == 5 && rank5 < 8) begin
                if (data[56 + rank5]) check_bits ^= column;
                rank5++;
            end
        end
        return {check_bits, data};
    endfunction

    // Reference contents
    logic [DW-1:0] model [BANKS][DEPTH];

    // Look into the arrays, one block per bank and word
    logic [71:0] issue_code [BANKS][WORDS];
    int          scan_dirty [BANKS][WORDS];
    int          peek_bank, peek_addr;
    logic [71:0] peek_code [BANKS][WORDS];
    event        scan, peek;

    for (genvar b = 0; b < BANKS; b++) begin : look_bank
        for (genvar w = 0; w < WORDS; w++) begin : look_word
            always @(negedge clk)
                if (rd_en && rd_ready && int'(rd_bank) == b) issue_code[b][w] = dut.bank[b].word[w].store[rd_addr];

            always @(scan) begin
                int dirty;
                dirty = 0;
                for (int a = 0; a < DEPTH; a++)
                    if (dut.bank[b].word[w].store[a] != encode(model[b][a][64*w +: 64])) dirty++;
                scan_dirty[b][w] = dirty;
            end

            always @(peek) peek_code[b][w] = dut.bank[b].word[w].store[peek_addr];
        end
    end

    // Expected read results in issue order
    typedef struct {
        logic [DW-1:0] data;
        bit            corrected;
        bit            uncorrectable;
        longint        issued;
        longint        stalls;
        int            bank;
        int            addr;
    } expect_t;

    expect_t expected [$];
    longint  cycle_count = 0, stall_count = 0;
    int      reads_checked = 0, reads_corrected = 0, reads_uncorrectable = 0;
    int      scrub_fixes = 0, scrub_failures = 0;
    bit      strict_latency = 1;

    // Classify the stored entry the way the decoder must
    function automatic expect_t judge(input int bank, input int addr);
        expect_t result;
        result.data          = '0;
        result.corrected     = 0;
        result.uncorrectable = 0;
        result.bank          = bank;
        result.addr          = addr;
        for (int w = 0; w < WORDS; w++) begin
            logic [71:0] clean, stored;
            int          flipped;
            clean   = encode(model[bank][addr][64*w +: 64]);
            stored  = issue_code[bank][w];
            flipped = $countones(clean ^ stored);
            if (flipped == 1) begin
                result.corrected = 1;
                result.data[64*w +: 64] = clean[63:0];
            end else if (flipped == 0) begin
                result.data[64*w +: 64] = clean[63:0];
            end else begin
                result.uncorrectable = 1;
                result.data[64*w +: 64] = stored[63:0];
            end
        end
        return result;
    endfunction

    // Check results in the middle of each cycle, after the array snapshots
    always @(negedge clk) begin
        #1;
        if (!rst) begin
            if (rd_valid) begin
                expect_t want;
                if (expected.size() == 0) begin
                    check(0, "read result without a read");
                end else begin
                    want = expected.pop_front();
                    check(rd_data == want.data && rd_corrected == want.corrected
                          && rd_uncorrectable == want.uncorrectable,
                          $sformatf("read of bank %0d address %0d gives %h%s%s, expected %h%s%s", want.bank,
                                    want.addr, rd_data, rd_corrected ? " corrected" : "",
                                    rd_uncorrectable ? " uncorrectable" : "", want.data,
                                    want.corrected ? " corrected" : "", want.uncorrectable ? " uncorrectable" : ""));
                    check(cycle_count - want.issued == LATENCY + stall_count - want.stalls,
                          $sformatf("read latency %0d with %0d stalled cycles", cycle_count - want.issued,
                                    stall_count - want.stalls));
                    if (strict_latency && !want.corrected && !want.uncorrectable && stall_count == want.stalls)
                        check(cycle_count - want.issued == LATENCY,
                              $sformatf("clean read exactly %0d cycles after rd_en", LATENCY));
                    reads_checked++;
                    if (want.corrected) reads_corrected++;
                    if (want.uncorrectable) reads_uncorrectable++;
                end
            end
            if (rd_en && rd_ready) begin
                expect_t item;
                item        = judge(int'(rd_bank), int'(rd_addr));
                item.issued = cycle_count;
                item.stalls = stall_count;
                expected.push_back(item);
            end
            if (scrub_corrected) scrub_fixes++;
            if (scrub_uncorrectable) scrub_failures++;
            check(!(scrub_corrected && scrub_uncorrectable), "one scrub result at a time");
        end
        cycle_count++;
        if (!rd_ready) stall_count++;
    end

    // Keep the model in step with the writes
    always @(posedge clk)
        for (int b = 0; b < BANKS; b++)
            if (wr_en[b]) model[b][wr_addr[b]] <= wr_data[b];

    // Drive the ports just after the clock edge, so that no assignment races with the design's flops
    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) tick();
    endtask

    function automatic logic [DW-1:0] random_entry();
        logic [DW-1:0] value;
        for (int i = 0; i < DW / 32; i++) value[32*i +: 32] = $urandom;
        return value;
    endfunction

    task automatic write_entry(input int bank, input int addr, input logic [DW-1:0] data);
        wr_en[bank]   <= 1'b1;
        wr_addr[bank] <= AW'(addr);
        wr_data[bank] <= data;
        tick();
        wr_en[bank]   <= 1'b0;
    endtask

    // Hold a read until it is taken
    task automatic read_entry(input int bank, input int addr);
        rd_en   <= 1'b1;
        rd_bank <= BW'(bank);
        rd_addr <= AW'(addr);
        @(negedge clk);
        while (!rd_ready) @(negedge clk);
        tick();
        rd_en <= 1'b0;
    endtask

    // Issue reads back to back, each held until taken
    task automatic read_burst(input int banks [$], input int addrs [$]);
        for (int i = 0; i < addrs.size(); i++) begin
            rd_en   <= 1'b1;
            rd_bank <= BW'(banks[i]);
            rd_addr <= AW'(addrs[i]);
            @(negedge clk);
            while (!rd_ready) @(negedge clk);
            tick();
        end
        rd_en <= 1'b0;
    endtask

    task automatic drain(input string what);
        int waited;
        waited = 0;
        while (expected.size() != 0 && waited < 200) begin
            tick();
            waited++;
        end
        idle(2);
        check(expected.size() == 0, $sformatf("%s: every read returned", what));
    endtask

    // Upset stored bits through the hook, away from the clock edge
    task automatic inject(input int bank, input int addr, input int word, input logic [71:0] mask);
        @(negedge clk);
        dut.inject_bank    = bank;
        dut.inject_address = addr;
        dut.inject_word    = word;
        dut.inject_mask    = mask;
        dut.inject_request = 1'b1;
        tick();
    endtask

    task automatic read_store(input int bank, input int addr);
        #1;
        peek_bank = bank;
        peek_addr = addr;
        -> peek;
        #1;
    endtask

    function automatic bit word_clean(input int bank, input int addr, input int word);
        return peek_code[bank][word] == encode(model[bank][addr][64*word +: 64]);
    endfunction

    task automatic check_dirty(input int expected_dirty, input string what);
        int dirty;
        #1;
        -> scan;
        #1;
        dirty = 0;
        for (int b = 0; b < BANKS; b++)
            for (int w = 0; w < WORDS; w++) dirty += scan_dirty[b][w];
        check(dirty == expected_dirty, $sformatf("%s: %0d stored words differ from the model, expected %0d", what,
                                                 dirty, expected_dirty));
    endtask

    task automatic check_clean(input string what);
        check_dirty(0, what);
    endtask

    function automatic logic [71:0] bit_mask(input int position);
        return 72'(1) << position;
    endfunction

    // Spread test entries over every bank
    function automatic int entry_bank(input int index);
        return index % BANKS;
    endfunction

    function automatic int entry_addr(input int index);
        return (index / BANKS) % DEPTH;
    endfunction

    // Wait until the walker is idle at a known address with the ports quiet
    task automatic wait_walker_idle();
        @(negedge clk);
        while (!(dut.state == 0 && dut.phase == 0)) @(negedge clk);
    endtask

    task automatic wait_scrub_take(input int bank, input int addr);
        @(negedge clk);
        while (!(dut.scrub_take && int'(dut.scrub_addr) == addr && (BANKS == 1 || int'(dut.scrub_bank) == bank)))
            @(negedge clk);
        tick();
    endtask

    // Wait for the walker to report a number of words, or give up after two sweeps
    task automatic wait_scrub_reports(input int count);
        int waited;
        waited = 0;
        while (scrub_fixes + scrub_failures < count && waited < 8 * ENTRIES + 100) begin
            tick();
            waited++;
        end
    endtask

    // Every single-bit error on the functional path, three back to back so that each later error is found
    // while the reader is stalled for the one before it, left in place for the walker
    task automatic functional_singles();
        int position, earlier;
        $display("functional path: every single-bit error in every word");
        position = 0;
        for (int w = 0; w < WORDS; w++) begin
            for (int group = 0; group < 24; group++) begin
                int banks [$], addrs [$];
                for (int i = 0; i < 3; i++) begin
                    int index;
                    index = 3 * group + i + 72 * w;
                    inject(entry_bank(index), entry_addr(index), w, bit_mask(3 * group + i));
                    banks.push_back(entry_bank(index));
                    addrs.push_back(entry_addr(index));
                end
                read_burst(banks, addrs);
                drain($sformatf("single errors word %0d group %0d", w, group));
            end
        end
        idle(4);
        check(reads_corrected >= 72 * WORDS, $sformatf("%0d corrected reads", reads_corrected));
        check_dirty(72 * WORDS, "functional reads write nothing back");
        earlier = scrub_fixes;
        scrub_enable <= 1'b1;
        wait_scrub_reports(scrub_fixes + scrub_failures + 72 * WORDS);
        scrub_enable <= 1'b0;
        idle(8);
        check(scrub_fixes - earlier == 72 * WORDS,
              $sformatf("walker corrected %0d words left by the reads, expected %0d", scrub_fixes - earlier,
                        72 * WORDS));
        check_clean("after the walker repaired the words read");
    endtask

    // Every double-bit error on the functional path, read as received and never written back
    task automatic functional_doubles();
        int index, earlier;
        $display("functional path: every double-bit error in every word");
        earlier = reads_uncorrectable;
        index  = 0;
        for (int w = 0; w < WORDS; w++)
            for (int i = 0; i < 72; i++)
                for (int j = i + 1; j < 72; j++) begin
                    inject(entry_bank(index), entry_addr(index), w, bit_mask(i) | bit_mask(j));
                    read_entry(entry_bank(index), entry_addr(index));
                    index++;
                    // Take the pairs out again by writing fresh data
                    if (index == ENTRIES || (w == WORDS - 1 && i == 70 && j == 71)) begin
                        drain("double errors");
                        for (int k = 0; k < index; k++) write_entry(entry_bank(k), entry_addr(k), random_entry());
                        index = 0;
                    end
                end
        check(reads_uncorrectable - earlier == 2556 * WORDS,
              $sformatf("%0d uncorrectable reads, expected %0d", reads_uncorrectable - earlier, 2556 * WORDS));
        idle(2);
        check_clean("after double errors");
    endtask

    // Every single-bit and double-bit error on the scrub path
    task automatic scrub_singles();
        int earlier, count;
        $display("scrub path: every single-bit error in every word");
        count  = 72 * WORDS;
        earlier = scrub_fixes;
        for (int w = 0; w < WORDS; w++)
            for (int p = 0; p < 72; p++) inject(entry_bank(72 * w + p), entry_addr(72 * w + p), w, bit_mask(p));
        scrub_enable <= 1'b1;
        wait_scrub_reports(scrub_fixes + scrub_failures + count);
        scrub_enable <= 1'b0;
        idle(8);
        check(scrub_fixes - earlier == count, $sformatf("walker corrected %0d words, expected %0d",
                                                       scrub_fixes - earlier, count));
        check_clean("after scrub write-backs");
    endtask

    task automatic scrub_doubles();
        int earlier, total, index;
        int words [$];
        $display("scrub path: every double-bit error in every word");
        total = 0;
        index = 0;
        for (int w = 0; w < WORDS; w++)
            for (int i = 0; i < 72; i++)
                for (int j = i + 1; j < 72; j++) begin
                    inject(entry_bank(index), entry_addr(index), w, bit_mask(i) | bit_mask(j));
                    words.push_back(w);
                    index++;
                    if (index == ENTRIES || (w == WORDS - 1 && i == 70 && j == 71)) begin
                        earlier = scrub_failures;
                        scrub_enable <= 1'b1;
                        wait_scrub_reports(scrub_fixes + scrub_failures + index);
                        scrub_enable <= 1'b0;
                        idle(8);
                        check(scrub_failures - earlier == index,
                              $sformatf("walker flagged %0d words, expected %0d", scrub_failures - earlier, index));
                        total += scrub_failures - earlier;
                        // Expect the words untouched, then rewrite them
                        for (int k = 0; k < index; k++) begin
                            int bank, addr;
                            bank = entry_bank(k);
                            addr = entry_addr(k);
                            read_store(bank, addr);
                            check($countones(peek_code[bank][words[k]] ^ encode(model[bank][addr][64*words[k] +: 64]))
                                  == 2, "uncorrectable word left as it was");
                            write_entry(bank, addr, random_entry());
                        end
                        words.delete();
                        index = 0;
                    end
                end
        check(total == 2556 * WORDS, $sformatf("walker flagged %0d double errors", total));
        idle(2);
        check_clean("after scrub double errors");
    endtask

    // An error found by the walker while the reader is stalled for a functional one, and the reverse
    task automatic stalled_scrub_error();
        int scrub_bank_at, scrub_addr_at, functional_index, before_fix;
        $display("walker finds an error while the reader is stalled, and the reverse");
        for (int round = 0; round < 8; round++) begin
            // Hold the walker off with clean reads while the errors go in
            rd_en   <= 1'b1;
            rd_bank <= BW'(entry_bank(round + 1));
            rd_addr <= AW'(entry_addr(round + 1));
            scrub_enable <= 1'b1;
            wait_walker_idle();
            scrub_bank_at  = int'(dut.scrub_bank);
            scrub_addr_at  = int'(dut.scrub_addr);
            functional_index = (scrub_addr_at + 5) % DEPTH * BANKS + (scrub_bank_at + 1) % BANKS;
            inject(scrub_bank_at, scrub_addr_at, round % WORDS, bit_mask(round * 9));
            inject(entry_bank(functional_index), entry_addr(functional_index), (round + 1) % WORDS,
                   bit_mask(71 - round));
            before_fix = scrub_fixes;
            if (round % 2 == 0) begin
                // Functional error first, the walker reads in the next cycle
                rd_bank <= BW'(entry_bank(functional_index));
                rd_addr <= AW'(entry_addr(functional_index));
                @(negedge clk);
                tick();
                rd_en <= 1'b0;
                wait_scrub_take(scrub_bank_at, scrub_addr_at);
            end else begin
                // Walker reads first, then two functional reads follow it
                rd_en <= 1'b0;
                wait_scrub_take(scrub_bank_at, scrub_addr_at);
                read_entry(entry_bank(functional_index), entry_addr(functional_index));
                read_entry(entry_bank(round + 2), entry_addr(round + 2));
            end
            scrub_enable <= 1'b0;
            drain("stalled scrub error");
            idle(10);
            check(scrub_fixes == before_fix + 1, $sformatf("round %0d: walker corrected its word", round));
            // Expect the word of the functional read as it was, then rewrite it
            check_dirty(1, $sformatf("stalled scrub error round %0d", round));
            read_store(entry_bank(functional_index), entry_addr(functional_index));
            check(!word_clean(entry_bank(functional_index), entry_addr(functional_index), (round + 1) % WORDS),
                  $sformatf("round %0d: functional read left its word to the walker", round));
            write_entry(entry_bank(functional_index), entry_addr(functional_index), random_entry());
            check_clean($sformatf("stalled scrub error round %0d, word rewritten", round));
        end
    endtask

    // A scrub read that meets a write to its own address is voided
    task automatic scrub_void();
        $display("scrub read meeting a functional write");
        for (int k = 0; k < LATENCY; k++) begin
            int bank, addr, earlier;
            rd_en   <= 1'b1;
            rd_bank <= '0;
            rd_addr <= AW'(k + 1);
            scrub_enable <= 1'b1;
            wait_walker_idle();
            bank   = int'(dut.scrub_bank);
            addr   = int'(dut.scrub_addr);
            earlier = scrub_fixes + scrub_failures;
            if (k > 0) inject(bank, addr, 0, bit_mask(10 * k));
            // Release the walker and write its address k cycles after its read
            tick();
            rd_en <= 1'b0;
            if (k == 0) begin
                wr_en[bank]   <= 1'b1;
                wr_addr[bank] <= AW'(addr);
                wr_data[bank] <= random_entry();
                @(negedge clk);
                check(dut.scrub_take, "walker reads in the cycle of the write");
                tick();
                wr_en[bank] <= 1'b0;
            end else begin
                wait_scrub_take(bank, addr);
                idle(k - 1);
                write_entry(bank, addr, random_entry());
            end
            scrub_enable <= 1'b0;
            idle(12);
            check(scrub_fixes + scrub_failures == earlier,
                  $sformatf("write %0d cycles after the scrub read: no report", k));
            check_clean($sformatf("write %0d cycles after the scrub read", k));
        end
    endtask

    // Writes to the scrub address around the write-back, and reads of it
    task automatic scrub_cancel_and_reads();
        $display("functional write in each cycle after a scrub read that finds an error");
        for (int k = 0; k < 8; k++) begin
            int bank, addr;
            rd_en   <= 1'b1;
            rd_bank <= '0;
            rd_addr <= AW'(k + 1);
            scrub_enable <= 1'b1;
            wait_walker_idle();
            bank = int'(dut.scrub_bank);
            addr = int'(dut.scrub_addr);
            inject(bank, addr, k % WORDS, bit_mask(8 * k + 1));
            rd_en <= 1'b0;
            wait_scrub_take(bank, addr);
            scrub_enable <= 1'b0;
            idle(k);
            write_entry(bank, addr, random_entry());
            idle(12);
            check_clean($sformatf("write-back cancel, write %0d cycles after the scrub read", k));
        end

        $display("functional read in each cycle after a scrub read that finds an error");
        for (int k = 0; k < 8; k++) begin
            int bank, addr;
            rd_en   <= 1'b1;
            rd_bank <= '0;
            rd_addr <= AW'(k + 1);
            scrub_enable <= 1'b1;
            wait_walker_idle();
            bank = int'(dut.scrub_bank);
            addr = int'(dut.scrub_addr);
            inject(bank, addr, k % WORDS, bit_mask(70 - 8 * k));
            rd_en <= 1'b0;
            wait_scrub_take(bank, addr);
            scrub_enable <= 1'b0;
            idle(k);
            for (int r = 0; r < 3; r++) read_entry(bank, addr);
            drain($sformatf("read %0d cycles after the scrub read", k));
            check_clean($sformatf("read %0d cycles after the scrub read", k));
        end

        $display("writes to other addresses of the bank during the scrub write-back");
        for (int k = 0; k < 4; k++) begin
            int bank, addr, earlier;
            rd_en   <= 1'b1;
            rd_bank <= '0;
            rd_addr <= AW'(k + 1);
            scrub_enable <= 1'b1;
            wait_walker_idle();
            bank   = int'(dut.scrub_bank);
            addr   = int'(dut.scrub_addr);
            earlier = scrub_fixes;
            inject(bank, addr, 0, bit_mask(k + 20));
            rd_en <= 1'b0;
            wait_scrub_take(bank, addr);
            scrub_enable <= 1'b0;
            for (int n = 0; n < 6 + 2 * k; n++) begin
                wr_en[bank]   <= 1'b1;
                wr_addr[bank] <= AW'((addr + 1 + n) % DEPTH);
                wr_data[bank] <= random_entry();
                rd_en         <= 1'b1;
                rd_bank       <= BW'(bank);
                rd_addr       <= AW'((addr + DEPTH - 1) % DEPTH);
                tick();
            end
            wr_en[bank] <= 1'b0;
            rd_en       <= 1'b0;
            drain("reads during a held write-back");
            idle(8);
            check(scrub_fixes == earlier + 1, "walker corrected the word");
            check_clean($sformatf("held write-back %0d", k));
        end

        // A second-port write-back waits while the bank is written at an address of the walker's parity
        $display("writes to other addresses of the walker's parity during the scrub write-back");
        for (int k = 0; k < 4; k++) begin
            int bank, addr, earlier;
            rd_en   <= 1'b1;
            rd_bank <= '0;
            rd_addr <= AW'(k + 1);
            scrub_enable <= 1'b1;
            wait_walker_idle();
            bank    = int'(dut.scrub_bank);
            addr    = int'(dut.scrub_addr);
            earlier = scrub_fixes;
            inject(bank, addr, WORDS - 1, bit_mask(k + 40));
            rd_en <= 1'b0;
            wait_scrub_take(bank, addr);
            scrub_enable <= 1'b0;
            for (int n = 0; n < 6 + 2 * k; n++) begin
                wr_en[bank]   <= 1'b1;
                wr_addr[bank] <= AW'((addr + 2 + 2 * n) % DEPTH);
                wr_data[bank] <= random_entry();
                tick();
            end
            wr_en[bank] <= 1'b0;
            idle(8);
            check(scrub_fixes == earlier + 1, "walker corrected the word after the writes of its parity");
            check_clean($sformatf("write-back held by writes of its parity %0d", k));
        end
    endtask

    // A write after a corrected functional read stays, since the read writes nothing back
    task automatic functional_cancel();
        $display("functional write in each cycle after a read that finds an error");
        for (int k = 1; k < 8; k++) begin
            int bank, addr;
            bank = entry_bank(k);
            addr = entry_addr(k + 40);
            inject(bank, addr, k % WORDS, bit_mask(9 * k));
            read_entry(bank, addr);
            idle(k - 1);
            write_entry(bank, addr, random_entry());
            drain($sformatf("write %0d cycles after the read", k));
            idle(4);
            check_clean($sformatf("write %0d cycles after a corrected read", k));
        end
    endtask

    // Random traffic with upsets, checked against the model in issue order
    task automatic random_traffic(input int cycles, input bit scrub);
        $display("random traffic with upsets, %0d cycles, scrub %0d", cycles, scrub);
        scrub_enable <= scrub;
        for (int n = 0; n < cycles; n++) begin
            bit hold;
            int rbank, raddr;
            @(negedge clk);
            hold = rd_en && !rd_ready;
            if (n % 53 == 0) begin
                int bank, addr, word;
                bank = $urandom_range(BANKS - 1);
                addr = $urandom_range(DEPTH - 1);
                word = $urandom_range(WORDS - 1);
                read_store(bank, addr);
                if (word_clean(bank, addr, word)) begin
                    dut.inject_bank    = bank;
                    dut.inject_address = addr;
                    dut.inject_word    = word;
                    dut.inject_mask    = bit_mask($urandom_range(71));
                    dut.inject_request = 1'b1;
                end
            end
            tick();
            // Keep a read that was not taken in place
            if (hold) begin
                rbank = int'(rd_bank);
                raddr = int'(rd_addr);
            end else begin
                rbank   = $urandom_range(BANKS - 1);
                raddr   = $urandom_range(DEPTH - 1);
                rd_en   <= $urandom_range(3) != 0;
                rd_bank <= BW'(rbank);
                rd_addr <= AW'(raddr);
            end
            for (int b = 0; b < BANKS; b++) begin
                int waddr;
                waddr = $urandom_range(DEPTH - 1);
                wr_en[b]   <= $urandom_range(5) == 0 && !(b == rbank && waddr == raddr);
                wr_addr[b] <= AW'(waddr);
                wr_data[b] <= random_entry();
            end
        end
        tick();
        wr_en <= '0;
        @(negedge clk);
        while (rd_en && !rd_ready) @(negedge clk);
        tick();
        rd_en <= 1'b0;
        drain("random traffic");
        scrub_enable <= 1'b1;
        idle(8 * ENTRIES);
        scrub_enable <= 1'b0;
        idle(8);
        check_clean("after random traffic and a sweep");
    endtask

    // The hook flips exactly the requested bits on the next edge
    task automatic hook_check();
        logic [71:0] before_code;
        $display("injection hook");
        read_store(BANKS - 1, DEPTH - 1);
        before_code = peek_code[BANKS - 1][WORDS - 1];
        @(negedge clk);
        dut.inject_bank    = BANKS - 1;
        dut.inject_address = DEPTH - 1;
        dut.inject_word    = WORDS - 1;
        dut.inject_mask    = 72'h80_0000_0000_0000_0001;
        dut.inject_request = 1'b1;
        tick();
        @(negedge clk);
        check(!dut.inject_request, "inject_request clears after one edge");
        read_store(BANKS - 1, DEPTH - 1);
        check((peek_code[BANKS - 1][WORDS - 1] ^ before_code) == 72'h80_0000_0000_0000_0001,
              "hook flips exactly the mask");
        tick();
        @(negedge clk);
        read_store(BANKS - 1, DEPTH - 1);
        check((peek_code[BANKS - 1][WORDS - 1] ^ before_code) == 72'h80_0000_0000_0000_0001,
              "hook flips only once");
        write_entry(BANKS - 1, DEPTH - 1, random_entry());
    endtask

    // Reset in mid-traffic, then a read in the first cycle after it
    task automatic reset_check();
        $display("reset in mid-traffic");
        scrub_enable <= 1'b1;
        for (int n = 0; n < 20; n++) begin
            wr_en[0]   <= 1'b1;
            wr_addr[0] <= AW'(n);
            wr_data[0] <= random_entry();
            rd_en      <= 1'b1;
            rd_bank    <= '0;
            rd_addr    <= AW'(n + 40);
            tick();
        end
        inject(0, 33, 0, bit_mask(5));
        rd_en    <= 1'b1;
        rd_addr  <= AW'(33);
        wr_en[0] <= 1'b0;
        @(negedge clk);
        rst = 1;
        expected.delete();
        tick();
        rd_en <= 1'b0;
        idle(3);
        @(negedge clk);
        check(!rd_valid && !rd_ready, "no read data and no read taken while in reset");
        rst = 0;
        rd_en   <= 1'b1;
        rd_bank <= '0;
        rd_addr <= AW'(33);
        @(negedge clk);
        check(rd_ready, "read taken in the first cycle after reset");
        tick();
        rd_en <= 1'b0;
        drain("read in the first cycle after reset");
        scrub_enable <= 1'b0;
    endtask

    initial begin
        for (int b = 0; b < BANKS; b++)
            for (int a = 0; a < DEPTH; a++) model[b][a] = '0;
        $display("ram72 DEPTH %0d WORDS %0d BANKS %0d", DEPTH, WORDS, BANKS);
        idle(3);
        rst = 0;
        idle(2);

        $display("fill and read back to back");
        for (int a = 0; a < DEPTH; a++) begin
            for (int b = 0; b < BANKS; b++) begin
                wr_en[b]   <= 1'b1;
                wr_addr[b] <= AW'(a);
                wr_data[b] <= random_entry();
            end
            tick();
        end
        wr_en <= '0;
        begin
            int banks [$], addrs [$];
            for (int i = 0; i < ENTRIES; i++) begin
                banks.push_back(entry_bank(i));
                addrs.push_back(entry_addr(i));
            end
            read_burst(banks, addrs);
        end
        drain("fill");
        check(reads_checked == ENTRIES, "every entry read back");
        check_clean("after fill");

        hook_check();
        functional_singles();
        functional_doubles();
        functional_cancel();
        scrub_singles();
        scrub_doubles();
        stalled_scrub_error();
        scrub_void();
        scrub_cancel_and_reads();
        random_traffic(30000, 0);
        random_traffic(30000, 1);

        $display("scrub disable");
        inject(0, 7, 0, bit_mask(7));
        idle(4 * ENTRIES);
        read_store(0, 7);
        check(!word_clean(0, 7, 0), "no write-back with the walker disabled");
        scrub_enable <= 1'b1;
        idle(8 * ENTRIES);
        scrub_enable <= 1'b0;
        idle(8);
        check_clean("after enabling the walker again");

        reset_check();

        $display("%0d reads checked, %0d corrected, %0d uncorrectable; walker corrected %0d, flagged %0d",
                 reads_checked, reads_corrected, reads_uncorrectable, scrub_fixes, scrub_failures);
        finish_test();
    end

endmodule
