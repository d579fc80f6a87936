// Block RAM upset injector, bound into every ram72 instance

module ram_injector #(
    parameter int BANKS = 1,
    parameter int AW    = 9,
    parameter int WORDS = 1,
    localparam int BW   = BANKS > 1 ? $clog2(BANKS) : 1
) (
    input logic                     clk,
    input logic                     rst,
    input logic [BANKS-1:0]         wr_en,
    input logic [BANKS-1:0][AW-1:0] wr_addr,
    input logic                     rd_en,
    input logic                     rd_ready,
    input logic [BW-1:0]            rd_bank,
    input logic [AW-1:0]            rd_addr,
    input logic                     rd_valid,
    input logic                     rd_corrected,
    input logic                     rd_uncorrectable,
    input logic                     scrub_corrected,
    input logic                     scrub_uncorrectable,
    input logic [1:0]               state,
    input logic [7:0]               phase,
    input logic                     scrub_void,
    input logic [BW-1:0]            scrub_bank,
    input logic [AW-1:0]            scrub_addr
);

    typedef enum int {NORMAL, STALL, SCRUB_READ, WRITE_BACK, PRIMER} mode_t;
    typedef enum int {PENDING, READ, SCRUB, OVERWRITTEN, WRITTEN_BACK, READ_UNCORRECTABLE, SCRUB_UNCORRECTABLE,
                      SILENT, NOT_REACHED, LATENT} outcome_t;

    localparam logic [1:0] WRITE = 2'b11;
    localparam int GAP           = 4;
    localparam longint TIMEOUT   = 60000;
    localparam longint DRAIN     = 60000;
    localparam longint PRIMER_WAIT = 2000;

    // Enrol with the campaign, which commands every RAM through its index
    int index, command;

    initial index = inject_control::enrol($sformatf("%m"), BANKS, WORDS);

    // Plan
    logic [71:0] plan_mask[$];
    mode_t       plan_mode[$];
    int          plan_next = 0;
    longint      plan_since = 0;
    bit          plan_loaded = 1'b0;
    int          last_command = 0;

    // Upsets placed so far
    int          record_bank[$], record_address[$], record_word[$];
    logic [71:0] record_mask[$];
    mode_t       record_mode[$];
    outcome_t    record_outcome[$];
    longint      record_edge[$];
    int          pending = 0;

    // Words holding an upset since their last functional write
    bit          dirty[longint];

    // Reads in flight, each with the upsets that its array read sees
    int          read_ids[$][$];

    longint edges = 0, finished_edge = -1;
    longint writes = 0, reads = 0, results = 0, read_corrections = 0, scrub_corrections = 0, stall_cycles = 0;
    bit     written_ever = 1'b0;
    int     primer_id = -1;
    longint primer_edge = 0;

    // Words in use. A run without upsets records which writes (counted from time zero) leave a word that a read
    // takes two or more edges later; the upset runs aim at the words of those writes. Where there is no record,
    // the last word read is taken, or else the last written.
    longint write_index = 0;
    longint last_write_index[longint], last_write_edge[longint];
    bit     read_later[longint];
    bit     useful[longint];
    longint learned_writes = -1;
    longint aimed[longint];
    longint aimed_order[$];
    string  learn_in = "", learn_out = "";
    bit     read_valid = 1'b0, write_valid = 1'b0;
    int     read_bank, read_address, write_bank, write_address;
    logic [1:0]    last_state = '0;
    bit            last_void = 1'b0;
    logic [BW-1:0] last_scrub_bank = '0;
    logic [AW-1:0] last_scrub_addr = '0;

    function automatic longint key(input int bank, input int address, input int word);
        return ((longint'(bank) << AW) + longint'(address)) * WORDS + longint'(word);
    endfunction

    function automatic int lowest_bit(input logic [71:0] mask);
        for (int i = 0; i < 72; i++)
            if (mask[i]) return i;
        return 0;
    endfunction

    function automatic string mode_name(input mode_t mode);
        case (mode)
            NORMAL:     return "normal";
            STALL:      return "stall";
            SCRUB_READ: return "scrub_read";
            WRITE_BACK: return "write_back";
            default:    return "primer";
        endcase
    endfunction

    function automatic string outcome_name(input outcome_t outcome);
        case (outcome)
            PENDING:             return "pending";
            READ:                return "read_corrected";
            SCRUB:               return "scrub_corrected";
            OVERWRITTEN:         return "overwritten";
            WRITTEN_BACK:        return "written_back";
            READ_UNCORRECTABLE:  return "read_uncorrectable";
            SCRUB_UNCORRECTABLE: return "scrub_uncorrectable";
            SILENT:              return "silent";
            NOT_REACHED:         return "not_reached";
            default:             return "latent";
        endcase
    endfunction

    // Settle an upset and judge its outcome against the kind of upset
    function automatic void resolve(input int id, input outcome_t outcome);
        bit is_double, wrong;
        if (record_outcome[id] != PENDING) return;
        record_outcome[id] = outcome;
        pending--;
        is_double = $countones(record_mask[id]) > 1;
        wrong = outcome == SILENT ||
                (!is_double && (outcome == READ_UNCORRECTABLE || outcome == SCRUB_UNCORRECTABLE)) ||
                (is_double && (outcome == READ || outcome == SCRUB));
        if (wrong && outcome != READ_UNCORRECTABLE && outcome != SCRUB_UNCORRECTABLE) inject_control::errors[index]++;
        $display("%t RAMREC ram=%0d bit=%0d bits=%0d mode=%s outcome=%s bank=%0d address=%0d word=%0d%s", $realtime,
                 index, lowest_bit(record_mask[id]), $countones(record_mask[id]), mode_name(record_mode[id]),
                 outcome_name(outcome), record_bank[id], record_address[id], record_word[id],
                 wrong ? " WRONG" : "");
    endfunction

    function automatic void skip(input int item);
        $display("%t RAMREC ram=%0d bit=%0d bits=%0d mode=%s outcome=not_reached", $realtime, index,
                 lowest_bit(plan_mask[item]), $countones(plan_mask[item]), mode_name(plan_mode[item]));
    endfunction

    // Every bit position once on a fresh word, then one upset each during a stall, a scrub read and a write-back;
    // or one double upset; or one bit for the sample
    function automatic void load_plan(input int kind);
        plan_mask.delete();
        plan_mode.delete();
        if (kind == 1) begin
            for (int i = 0; i < 72; i++) begin
                plan_mask.push_back(72'h1 << i);
                plan_mode.push_back(NORMAL);
            end
            plan_mask.push_back(72'h1 << 5);
            plan_mode.push_back(STALL);
            plan_mask.push_back(72'h1 << 41);
            plan_mode.push_back(SCRUB_READ);
            plan_mask.push_back(72'h1 << 66);
            plan_mode.push_back(WRITE_BACK);
        end else if (kind == 2) begin
            plan_mask.push_back((72'h1 << ((7 * index) % 72)) | (72'h1 << ((7 * index + 29) % 72)));
            plan_mode.push_back(NORMAL);
        end else begin
            plan_mask.push_back(72'h1 << ((17 * inject_control::sample_seed + 29 * index) % 72));
            plan_mode.push_back(NORMAL);
        end
        plan_next   = 0;
        plan_since  = edges;
        plan_loaded = 1'b1;
    endfunction

    // Record an upset and hand it to the RAM's hook, which flips the word at the coming edge
    function automatic void hook(input int bank, input int address, input int word, input logic [71:0] mask,
                                 input mode_t mode);
        record_bank.push_back(bank);
        record_address.push_back(address);
        record_word.push_back(word);
        record_mask.push_back(mask);
        record_mode.push_back(mode);
        record_outcome.push_back(PENDING);
        record_edge.push_back(edges);
        pending++;
        dirty[key(bank, address, word)] = 1'b1;
        ram72.inject_bank    = bank;
        ram72.inject_address = address;
        ram72.inject_word    = word;
        ram72.inject_mask    = mask;
        ram72.inject_request = 1'b1;
    endfunction

    function automatic void place(input int bank, input int address, input int word);
        hook(bank, address, word, plan_mask[plan_next], plan_mode[plan_next]);
        if (command == 2) inject_control::placed[index] = 1'b1;
        plan_next++;
        plan_since = edges;
    endfunction

    // A primer upset helps a stall or a write-back come about, one at a time
    function automatic bit primer_due(input longint here);
        return here - plan_since > PRIMER_WAIT && here - primer_edge > PRIMER_WAIT &&
               (primer_id < 0 || record_outcome[primer_id] != PENDING);
    endfunction

    function automatic void place_primer(input longint here, input int bank, input int address);
        primer_id   = record_bank.size();
        primer_edge = here;
        hook(bank, address, 0, 72'h1 << ((lowest_bit(plan_mask[plan_next]) + 36) % 72), PRIMER);
    endfunction

    function automatic bit written_now(input int bank, input int address);
        return wr_en[bank] && int'(wr_addr[bank]) == address;
    endfunction

    function automatic bit usable(input int bank, input int address, input int word);
        return !written_now(bank, address) && !(rd_en && int'(rd_bank) == bank && int'(rd_addr) == address) &&
               !dirty.exists(key(bank, address, word));
    endfunction

    // Choose a word in use that neither a read nor a write touches at the coming edge
    function automatic void pick_word(input longint here, input int word, input bit any, output int bank,
                                      output int address);
        longint entry;
        bank = -1;
        while (aimed_order.size() > 0 && !aimed.exists(aimed_order[0])) void'(aimed_order.pop_front());
        foreach (aimed_order[i]) begin
            entry = aimed_order[i];
            if (!aimed.exists(entry) || aimed[entry] >= here) continue;
            if (usable(int'(entry >> AW), int'(entry & ((64'h1 << AW) - 1)), word)) begin
                bank    = int'(entry >> AW);
                address = int'(entry & ((64'h1 << AW) - 1));
                return;
            end
        end
        if (write_index <= learned_writes && !any) return;
        if (read_valid && usable(read_bank, read_address, word)) begin
            bank    = read_bank;
            address = read_address;
        end else if (write_valid && usable(write_bank, write_address, word)) begin
            bank    = write_bank;
            address = write_address;
        end
    endfunction

    // Read and write the record of the writes whose words are read
    initial begin
        int     handle;
        longint value;
        void'($value$plusargs("ram_learn_in=%s", learn_in));
        void'($value$plusargs("ram_learn_out=%s", learn_out));
        #0;
        if (learn_in != "") begin
            handle = $fopen($sformatf("%s/ram%0d.txt", learn_in, index), "r");
            if (handle == 0) $fatal(1, "INJECT error: no record of the words in use of RAM %0d in %s", index, learn_in);
            if ($fscanf(handle, "%d\n", learned_writes) != 1) $fatal(1, "INJECT error: empty record of RAM %0d", index);
            while ($fscanf(handle, "%d\n", value) == 1) useful[value] = 1'b1;
            $fclose(handle);
        end
    end

    task automatic write_record();
        int handle;
        if (learn_out == "") return;
        handle = $fopen($sformatf("%s/ram%0d.txt", learn_out, index), "w");
        $fdisplay(handle, "%0d", write_index);
        foreach (read_later[value]) $fdisplay(handle, "%0d", value);
        $fclose(handle);
    endtask

    // Look at what the coming rising edge does and place the next upset for that edge
    always @(negedge clk) begin
        int     ids[$];
        int     word, bank, address;
        longint here, entry;
        edges++;
        here    = edges;
        command = inject_control::command[index];

        if (rst) read_ids.delete();

        // Activity
        if (!rst) begin
            writes            += $countones(wr_en);
            reads             += rd_en && rd_ready;
            results           += rd_valid;
            read_corrections  += rd_valid && rd_corrected;
            scrub_corrections += scrub_corrected;
            stall_cycles      += !rd_ready;
        end

        // Count every uncorrectable result, which only a double upset may give
        if (rd_valid && rd_uncorrectable) begin
            inject_control::read_uncorrectable[index]++;
            if (!inject_control::placed[index]) inject_control::errors[index]++;
        end
        if (scrub_uncorrectable) begin
            inject_control::scrub_uncorrectable[index]++;
            if (!inject_control::placed[index]) inject_control::errors[index]++;
        end

        // Read results leaving at the coming edge
        if (rd_valid && read_ids.size() > 0) begin
            ids = read_ids.pop_front();
            foreach (ids[i])
                if (record_outcome[ids[i]] == PENDING)
                    resolve(ids[i], rd_uncorrectable ? READ_UNCORRECTABLE : rd_corrected ? READ : SILENT);
        end

        // Scrub results, reported while the walker still holds the address
        if (scrub_corrected || scrub_uncorrectable)
            foreach (record_bank[id])
                if (record_outcome[id] == PENDING && record_bank[id] == int'(scrub_bank) &&
                    record_address[id] == int'(scrub_addr))
                    resolve(id, scrub_uncorrectable ? SCRUB_UNCORRECTABLE :
                                record_mode[id] == WRITE_BACK ? WRITTEN_BACK : SCRUB);

        // A write-back that ended at the last edge rewrote the walker's word
        if (last_state == WRITE && state != WRITE && !last_void)
            foreach (record_bank[id])
                if (record_outcome[id] == PENDING && record_bank[id] == int'(last_scrub_bank) &&
                    record_address[id] == int'(last_scrub_addr) && record_edge[id] < here)
                    resolve(id, WRITTEN_BACK);
        last_state      = state;
        last_void       = scrub_void;
        last_scrub_bank = scrub_bank;
        last_scrub_addr = scrub_addr;

        // Reads issued at the coming edge see the upsets placed before it
        if (rd_en && rd_ready && !rst) begin
            ids.delete();
            foreach (record_bank[id])
                if (record_outcome[id] == PENDING && record_bank[id] == int'(rd_bank) &&
                    record_address[id] == int'(rd_addr))
                    ids.push_back(id);
            read_ids.push_back(ids);
            entry = (longint'(rd_bank) << AW) + longint'(rd_addr);
            if (last_write_index.exists(entry) && here - last_write_edge[entry] >= 2)
                read_later[last_write_index[entry]] = 1'b1;
            aimed.delete(entry);
            read_valid   = 1'b1;
            read_bank    = int'(rd_bank);
            read_address = int'(rd_addr);
        end

        // Functional writes at the coming edge replace the word
        for (int b = 0; b < BANKS; b++)
            if (wr_en[b]) begin
                for (int w = 0; w < WORDS; w++) dirty.delete(key(b, int'(wr_addr[b]), w));
                foreach (record_bank[id])
                    if (record_outcome[id] == PENDING && record_bank[id] == b &&
                        record_address[id] == int'(wr_addr[b]))
                        resolve(id, OVERWRITTEN);
                write_index++;
                entry = (longint'(b) << AW) + longint'(wr_addr[b]);
                last_write_index[entry] = write_index;
                last_write_edge[entry]  = here;
                aimed.delete(entry);
                if (useful.exists(write_index)) begin
                    aimed[entry] = here;
                    aimed_order.push_back(entry);
                end
                write_valid   = 1'b1;
                write_bank    = b;
                write_address = int'(wr_addr[b]);
                if (command != 0) written_ever = 1'b1;
            end

        // Follow the command
        if (command != last_command) begin
            if (last_command == 2 && plan_loaded && plan_next < plan_mask.size()) begin
                skip(plan_next);
                plan_next = plan_mask.size();
            end
            if (command != 0) load_plan(command);
            last_command = command;
        end

        // Place the next upset of the plan when its moment comes
        if (command != 0 && plan_loaded && plan_next < plan_mask.size() && !rst &&
            here - plan_since >= GAP) begin
            word = lowest_bit(plan_mask[plan_next]) % WORDS;
            case (plan_mode[plan_next])
                NORMAL, STALL:
                    if (plan_mode[plan_next] == NORMAL || !rd_ready) begin
                        pick_word(here, word, plan_mode[plan_next] == STALL, bank, address);
                        if (bank >= 0) place(bank, address, word);
                    end

                    // Provoke a stall with a primer upset in a word in use when none comes by itself
                    else if (primer_due(here)) begin
                        pick_word(here, 0, 1'b0, bank, address);
                        if (bank >= 0) place_primer(here, bank, address);
                    end
                SCRUB_READ, WRITE_BACK: begin
                    bank    = int'(scrub_bank);
                    address = int'(scrub_addr);
                    // The word being written back may hold the walker's own upset, which the write-back replaces
                    if (!written_now(bank, address) &&
                        (plan_mode[plan_next] == SCRUB_READ ? phase != 0 && !scrub_void && state == 2'b00 &&
                                                              !dirty.exists(key(bank, address, word))
                                                            : state == WRITE))
                        place(bank, address, word);

                    // Give the walker a word to write back, a little ahead of it, when none comes by itself
                    else if (plan_mode[plan_next] == WRITE_BACK && primer_due(here) && state == 2'b00) begin
                        address = (int'(scrub_addr) + 3) % (1 << AW);
                        if (!written_now(bank, address) && !dirty.exists(key(bank, address, 0)))
                            place_primer(here, bank, address);
                    end
                end
                default: ;
            endcase

            // Give up on a moment that never comes, and on every bit of a RAM that is never written
            if (plan_next < plan_mask.size() && here - plan_since > TIMEOUT) begin
                if (!written_ever) begin
                    while (plan_next < plan_mask.size()) begin
                        skip(plan_next);
                        plan_next++;
                    end
                end else begin
                    skip(plan_next);
                    plan_next++;
                    plan_since = here;
                end
            end
        end

        // Done when the plan is through and its upsets are settled, or have had time to be
        if (command != 2 && plan_loaded && plan_next >= plan_mask.size() && finished_edge < 0) finished_edge = here;
        inject_control::done[index] = command == 0 || command == 2 || finished_edge >= 0 &&
                                      (pending == 0 || here - finished_edge > DRAIN);
    end

    final begin
        write_record();
        foreach (record_bank[id])
            if (record_outcome[id] == PENDING) resolve(id, LATENT);
        $display("RAMSTAT ram=%0d writes=%0d reads=%0d results=%0d read_corrections=%0d scrub_corrections=%0d stalls=%0d",
                 index, writes, reads, results, read_corrections, scrub_corrections, stall_cycles);
    end

endmodule
