// Output link fabric logic

module link_tx_core #(
    parameter int FIFO_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        serial_rst,
    input  logic        rst_device,
    output logic [31:0] lane_bits,

    input  logic        engine_clk,
    input  logic        engine_rst,
    input  logic        record_valid,
    output logic        record_ready,
    input  logic [1:0]  record_tag,
    input  logic [71:0] record_code0,
    input  logic [71:0] record_code1,
    input  logic        out_valid,
    input  logic        frame_active,
    input  logic        input_up,

    output logic        buffer_corrected_toggle,
    output logic        buffer_uncorrectable_toggle
);

    // Fold the check bits of data bits 63:16 of the second codeword, which are not used, into its check bits,
    // so that the crossing stores only 16 of its data bits. The syndrome on the far side stays that of the whole
    // codeword, and an error in a dropped bit still decodes as a corrected bit.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [71:0] upper_code1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  folded_check1;

    secded_enc upper_check (.data({record_code1[63:16], 16'd0}), .code(upper_code1));

    assign folded_check1 = record_code1[71:64] ^ upper_code1[71:64];

    // Cross the engine records with three copies of the tag
    logic        head_valid, head_ready;
    logic [1:0]  tag0, tag1, tag2, head_tag;
    logic [71:0] head_code0, head_code1;
    logic [7:0]  head_check1;
    logic [15:0] head_data1;

    fifo_async #(.WIDTH(6 + 72 + 8 + 16), .DEPTH(FIFO_DEPTH)) crossing (
        .wr_clk(engine_clk), .wr_rst(engine_rst),
        .wr_valid(record_valid), .wr_ready(record_ready),
        .wr_data({record_tag, record_tag, record_tag, record_code0, folded_check1, record_code1[15:0]}),
        .rd_clk(clk), .rd_rst(rst),
        .rd_valid(head_valid), .rd_ready(head_ready),
        .rd_data({tag0, tag1, tag2, head_code0, head_check1, head_data1})
    );

    assign head_code1 = {head_check1, 48'd0, head_data1};

    tmr_vote #(.WIDTH(2)) tag_vote (.a(tag0), .b(tag1), .c(tag2), .q(head_tag));

    // Check the record: form both syndromes and hold them with the raw data, the tag and the valid bit.
    // Only the low 16 data bits of the second codeword are used.
    logic [7:0]  syndrome0, syndrome1, check_syndrome0, check_syndrome1;
    logic [63:0] check_data0;
    logic [15:0] check_data1;
    logic        check_valid, check_ready;
    logic [1:0]  check_tag;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] unused_data0, unused_data1;
    logic        unused_flags0, unused_flags1, unused_flags2, unused_flags3;
    /* verilator lint_on UNUSEDSIGNAL */

    secded_dec syndrome_check0 (.code(head_code0), .data(unused_data0), .corrected(unused_flags0),
                                .uncorrectable(unused_flags1), .syndrome(syndrome0));
    secded_dec syndrome_check1 (.code(head_code1), .data(unused_data1), .corrected(unused_flags2),
                                .uncorrectable(unused_flags3), .syndrome(syndrome1));

    assign head_ready = !check_valid || check_ready;

    tmr_reg #(.WIDTH(3)) check_reg (
        .clk, .rst,
        .d(head_ready ? {head_valid, head_tag} : {check_valid, check_tag}),
        .q({check_valid, check_tag})
    );

    always_ff @(posedge clk)
        if (head_ready) begin
            check_data0     <= head_code0[63:0];
            check_data1     <= head_code1[15:0];
            check_syndrome0 <= syndrome0;
            check_syndrome1 <= syndrome1;
        end

    // Correct from the held syndromes. A decoder given the syndrome as check bits over zero data returns the
    // error pattern, and synthesis keeps only its syndrome decode.
    logic [63:0] flip0;
    logic        uncorrectable0, uncorrectable1;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] flip1;
    logic        unused_flags4, unused_flags5;
    logic [7:0]  unused_syndrome0, unused_syndrome1;
    /* verilator lint_on UNUSEDSIGNAL */

    secded_dec corrector0 (.code({check_syndrome0, 64'd0}), .data(flip0), .corrected(unused_flags4),
                           .uncorrectable(uncorrectable0), .syndrome(unused_syndrome0));
    secded_dec corrector1 (.code({check_syndrome1, 64'd0}), .data(flip1), .corrected(unused_flags5),
                           .uncorrectable(uncorrectable1), .syndrome(unused_syndrome1));

    // Hold the corrected record for the packer. The check stage moves on only into an empty register, so the
    // packer's ready stays out of the FIFO; a record every other cycle is well above the link's edge rate.
    logic        stage_valid, stage_ready, stage_uncorrectable;
    logic [1:0]  stage_tag;
    logic [63:0] stage_data0;
    logic [15:0] stage_data1;

    assign check_ready = !stage_valid;

    tmr_reg #(.WIDTH(3)) stage_reg (
        .clk, .rst,
        .d(check_ready ? {check_valid, check_tag} : {!stage_ready, stage_tag}),
        .q({stage_valid, stage_tag})
    );

    always_ff @(posedge clk)
        if (check_ready) begin
            stage_data0         <= check_data0 ^ flip0;
            stage_data1         <= check_data1 ^ flip1[15:0];
            stage_uncorrectable <= uncorrectable0 || (uncorrectable1 && check_tag == 2'd0);
        end

    // Bring the engine levels over, three chains each
    logic [2:0] levels;

    tmr_sync #(.WIDTH(3)) level_sync (.clk, .d({out_valid, frame_active, input_up}), .q(levels));

    // Pack records into packets
    logic        ram_wr_en, ram_rd_en, ram_rd_ready, ram_rd_valid, ram_rd_uncorrectable;
    logic [7:0]  ram_wr_addr, ram_rd_addr;
    logic [63:0] ram_wr_data, ram_rd_data;
    logic        packet_valid, packet_ready, packet_half, half_free, half_free_which, valid_enable;
    logic [1:0]  packet_kind;
    logic [6:0]  packet_edges, packet_words;
    logic [63:0] packet_payload;
    logic [15:0] last_frame;

    link_tx_packer packer (
        .clk, .rst,
        .record_valid(stage_valid), .record_ready(stage_ready), .record_tag(stage_tag),
        .record_data0(stage_data0), .record_data1(stage_data1), .record_uncorrectable(stage_uncorrectable),
        .ram_wr_en, .ram_wr_addr, .ram_wr_data,
        .packet_valid, .packet_ready, .packet_kind, .packet_half, .packet_edges, .packet_words, .packet_payload,
        .half_free, .half_free_which,
        .valid_enable, .last_frame
    );

    // Build edge packets in block RAM so that the header can carry the count. The buffer takes the 1024-word
    // form of ram72, whose scrub write-back has a port of its own, so no multiplexer sits between the voted
    // write enable and the encoder of the write port. It costs two block RAMs more, and only the first 256
    // words are used.
    logic ram_rd_corrected, scrub_corrected, scrub_uncorrectable;

    ram72 #(.DEPTH(1024), .AW(10)) buffer (
        .clk, .rst, .scrub_enable(1'b1),
        .wr_en(ram_wr_en), .wr_addr({2'b00, ram_wr_addr}), .wr_data(ram_wr_data),
        .rd_en(ram_rd_en), .rd_bank(1'b0), .rd_addr({2'b00, ram_rd_addr}), .rd_ready(ram_rd_ready),
        .rd_valid(ram_rd_valid), .rd_data(ram_rd_data),
        .rd_corrected(ram_rd_corrected), .rd_uncorrectable(ram_rd_uncorrectable),
        .scrub_corrected, .scrub_uncorrectable
    );

    // Flip a toggle for each corrected and each uncorrectable buffer word, read or scrubbed. The block RAM
    // reports a word only after a cycle in its corrector, so flips are at least two cycles apart. Only the
    // device reset clears the toggles, since the engine would count their return to zero.
    tmr_reg #(.WIDTH(2)) buffer_event_reg (
        .clk, .rst(rst_device),
        .d({buffer_corrected_toggle ^ (ram_rd_corrected || scrub_corrected),
            buffer_uncorrectable_toggle ^ (ram_rd_uncorrectable || scrub_uncorrectable)}),
        .q({buffer_corrected_toggle, buffer_uncorrectable_toggle})
    );

    // Schedule columns
    logic        column_taken;
    logic [63:0] column_data;
    logic [7:0]  column_k;

    link_tx_sender sender (
        .clk, .rst,
        .packet_valid, .packet_ready, .packet_kind, .packet_half, .packet_edges, .packet_words, .packet_payload,
        .half_free, .half_free_which,
        .ram_rd_en, .ram_rd_addr, .ram_rd_ready, .ram_rd_valid, .ram_rd_data, .ram_rd_uncorrectable,
        .status_valid(levels[2] && valid_enable), .status_frame_active(levels[1]), .status_input_up(levels[0]),
        .status_frame(last_frame),
        .column_taken, .column_data, .column_k
    );

    // Send a column whenever fewer than four bits are left, two columns in five cycles. The count runs
    // 0, 6, 2, 8, 4 and a column is sent at 0 and 2, so a new symbol lands zero or two bits up. The sender
    // moves on a cycle earlier, at 6 and 4, and the column it holds then is encoded in two halves: lanes 0 to
    // 3 in that cycle and lanes 4 to 7 in the cycle before, each into a register.
    logic [3:0] fill, fill_next;
    logic       send, low_turn, high_turn;

    tmr_reg #(.WIDTH(4 + 2), .RESET({4'd0, 2'b00})) fill_reg (
        .clk, .rst(serial_rst),
        .d({fill_next, fill_next == 4'd4 || fill_next == 4'd6, fill_next == 4'd0 || fill_next == 4'd2}),
        .q({fill, low_turn, high_turn})
    );

    // Give the encoders their own copy of the low turn, which keeps the sender's load off their select
    logic encode_low;

    tmr_reg #(.WIDTH(1)) encode_turn_reg (
        .clk, .rst(serial_rst), .d(fill_next == 4'd4 || fill_next == 4'd6), .q(encode_low)
    );

    assign send         = fill < 4'd4;
    assign fill_next    = (send ? fill + 4'd10 : fill) - 4'd4;
    assign column_taken = low_turn;

    // Encode with four encoders in turns, the high lanes first because the sender writes the CRC into the
    // low lanes in the cycle after it loads the CRC column
    logic [3:0]  rd_low, rd_high, rd_out;
    logic [39:0] symbols_now, symbols_low, symbols_high;

    tmr_reg #(.WIDTH(8)) disparity_reg (
        .clk, .rst(serial_rst),
        .d({encode_low ? rd_out : rd_low, high_turn ? rd_out : rd_high}),
        .q({rd_low, rd_high})
    );

    for (genvar i = 0; i < 4; i++) begin : encode
        logic [7:0] data;
        logic       k, rd_in;

        assign data  = encode_low ? column_data[8*i +: 8] : column_data[8*i + 32 +: 8];
        assign k     = encode_low ? column_k[i] : column_k[i + 4];
        assign rd_in = encode_low ? rd_low[i] : rd_high[i];

        enc8b10b encoder (.data, .k, .rd_in, .code(symbols_now[10*i +: 10]), .rd_out(rd_out[i]));
    end

    // Start from D21.5 on every lane, which is balanced and outside any packet, so the first column sent after
    // a loss of lock is valid whichever half was encoded first
    localparam logic [9:0] BALANCED = 10'b0101010101;

    always_ff @(posedge clk or posedge serial_rst)
        if (serial_rst) begin
            symbols_low  <= {4{BALANCED}};
            symbols_high <= {4{BALANCED}};
        end else begin
            if (low_turn)  symbols_low  <= symbols_now;
            if (high_turn) symbols_high <= symbols_now;
        end

    // Serialize each lane, clearing with the lanes so that the pins carry no unknown bits after a reset
    for (genvar i = 0; i < 8; i++) begin : lane
        logic [9:0]  symbol;
        logic [11:0] placed, merged;
        logic [7:0]  pending;
        logic [3:0]  bits;

        assign symbol = (i < 4) ? symbols_low[10*(i % 4) +: 10] : symbols_high[10*(i % 4) +: 10];
        assign placed = fill[1] ? {symbol, 2'b00} : {2'b00, symbol};
        assign merged = {4'd0, pending} | (send ? placed : 12'd0);

        always_ff @(posedge clk or posedge serial_rst)
            if (serial_rst) begin
                pending <= '0;
                bits    <= '0;
            end else begin
                pending <= merged[11:4];
                bits    <= merged[3:0];
            end

        assign lane_bits[4*i +: 4] = bits;
    end

endmodule
