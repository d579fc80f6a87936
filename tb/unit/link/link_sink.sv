// Behavioural link receiver and protocol checker for testbenches

module link_sink (
    input logic       clk_in,
    input logic [7:0] data_in
);

    typedef struct {
        logic [63:0] header;
        logic [63:0] payload [$];
    } packet_t;

    packet_t packets [$];
    int      columns_seen = 0, errors = 0, packets_good = 0;
    int      longest_status_gap = 0, longest_align_gap = 0;
    logic [7:0] last_status [8];
    bit      status_seen = 0;
    bit      enabled = 1;

    // Build the decode table from the design's encoder
    logic [7:0] enc_data;
    logic       enc_k, enc_rd, enc_rd_out;
    logic [9:0] enc_code;
    logic [9:0] table_entry [1024];

    enc8b10b encoder (.data(enc_data), .k(enc_k), .rd_in(enc_rd), .code(enc_code), .rd_out(enc_rd_out));

    localparam logic [7:0] CONTROL [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                            8'hF7, 8'hFB, 8'hFD, 8'hFE};

    initial begin
        for (int c = 0; c < 1024; c++) table_entry[c] = '0;
        for (int rd = 0; rd < 2; rd++)
            for (int n = 0; n < 268; n++) begin
                enc_k    = n >= 256;
                enc_data = enc_k ? CONTROL[n - 256] : 8'(n);
                enc_rd   = rd[0];
                #0.001;
                table_entry[enc_code] = {1'b1, enc_k, enc_data};
            end
    end

    function automatic void report(input string what);
        errors++;
        if (errors <= 10) $display("SINK ERROR at %0t: %s", $time, what);
    endfunction

    // Per lane: bits, alignment and symbols
    logic [9:0]  window [8];
    int          phase [8];
    bit          locked [8];
    logic [8:0]  symbols [8][$];
    int          bit_count = 0;

    always @(clk_in) if (enabled) begin
        bit_count++;
        for (int i = 0; i < 8; i++) begin
            window[i] = {data_in[i], window[i][9:1]};
            if (!locked[i]) begin
                if (window[i] == 10'b0101111100 || window[i] == 10'b1010000011) begin
                    locked[i] = 1;
                    phase[i]  = bit_count % 10;
                end
            end
            if (locked[i] && bit_count % 10 == phase[i]) begin
                if (!table_entry[window[i]][9]) begin
                    report($sformatf("lane %0d code group %b not valid", i, window[i]));
                    locked[i] = 0;
                end else begin
                    symbols[i].push_back(table_entry[window[i]][8:0]);
                end
            end
        end
        form_columns();
    end

    // Line the lanes up on the first align column, then take one symbol from each lane
    bit deskewed = 0;

    function automatic void form_columns();
        bit all_ready;
        // Keep nothing until every lane is locked, so that no lane lines up on an /A/ the others missed
        if (!deskewed)
            for (int i = 0; i < 8; i++)
                if (!locked[i]) begin
                    for (int j = 0; j < 8; j++) symbols[j].delete();
                    return;
                end
        all_ready = 1;
        for (int i = 0; i < 8; i++) if (symbols[i].size() == 0) all_ready = 0;
        if (!all_ready) return;
        if (!deskewed) begin
            bit all_align;
            all_align = 1;
            for (int i = 0; i < 8; i++) if (symbols[i][0] != 9'h17C) all_align = 0;
            if (all_align) deskewed = 1;
            else begin
                for (int i = 0; i < 8; i++) if (symbols[i][0] != 9'h17C) void'(symbols[i].pop_front());
                return;
            end
        end
        begin
            logic [63:0] data;
            logic [7:0]  k;
            for (int i = 0; i < 8; i++) begin
                logic [8:0] s;
                s = symbols[i].pop_front();
                k[i] = s[8];
                data[8*i +: 8] = s[7:0];
            end
            column(k, data);
        end
    endfunction

    // Follow the packet framing and the status and align spacing
    int          state = 0, since_status = 0, since_align = 0, words_left = 0;
    logic [15:0] next_sequence;
    bit          sequence_known = 0;
    logic [31:0] crc;
    packet_t     current;

    function automatic logic [31:0] crc_step(input logic [31:0] value, input logic [63:0] word);
        for (int i = 0; i < 64; i++) value = (value >> 1) ^ ((value[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
        return value;
    endfunction

    function automatic bit every(input logic [63:0] data, input logic [7:0] value);
        for (int i = 0; i < 8; i++) if (data[8*i +: 8] != value) return 0;
        return 1;
    endfunction

    function automatic void column(input logic [7:0] k, input logic [63:0] data);
        bit is_status, is_align;
        columns_seen++;
        since_status++;
        since_align++;
        is_status = k == 8'h01 && data[7:0] == 8'h3C;
        is_align  = k == 8'hFF && every(data, 8'h7C);
        if (status_seen && since_status > longest_status_gap) longest_status_gap = since_status;
        if (is_align) begin
            if (since_align > longest_align_gap) longest_align_gap = since_align;
            since_align = 0;
        end
        case (state)
            0: begin
                if (is_status) begin
                    for (int i = 0; i < 8; i++) last_status[i] = data[8*i +: 8];
                    if (status_seen && since_status > 256) report($sformatf("status gap %0d columns", since_status));
                    status_seen  = 1;
                    since_status = 0;
                    state        = 5;
                end else if (k == 8'hFF && every(data, 8'hFB)) begin
                    state = 1;
                end else if (!(k == 8'hFF && (every(data, 8'hBC) || every(data, 8'h7C)))) begin
                    report($sformatf("column %h/%h between packets", k, data));
                end
            end
            1: begin
                if (k != 0) report("header expected");
                current.header = data;
                current.payload.delete();
                words_left = int'(data[15:8]) + 1;
                crc   = crc_step(32'hFFFFFFFF, data);
                if (sequence_known && data[31:16] != next_sequence)
                    report($sformatf("sequence %0d after %0d", data[31:16], next_sequence - 16'd1));
                next_sequence  = data[31:16] + 16'd1;
                sequence_known = 1;
                state = (k == 0) ? 2 : 0;
            end
            2: begin
                if (k != 0) begin
                    report("payload expected");
                    state = 0;
                end else begin
                    current.payload.push_back(data);
                    crc = crc_step(crc, data);
                    words_left--;
                    if (words_left == 0) state = 3;
                end
            end
            3: begin
                if (k != 0 || data != {32'd0, ~crc}) report($sformatf("CRC word %h, expected %h", data, ~crc));
                state = 4;
            end
            4: begin
                if (!(k == 8'hFF && every(data, 8'hFD))) report("terminate expected");
                else begin
                    packets.push_back(current);
                    packets_good++;
                end
                state = 0;
            end
            default: begin
                if (!is_align) report("align column expected after status");
                state = 0;
            end
        endcase
    endfunction

    // Start over, for example after the transmitter was reset
    function automatic void restart();
        for (int i = 0; i < 8; i++) begin
            locked[i] = 0;
            symbols[i].delete();
        end
        deskewed       = 0;
        state          = 0;
        sequence_known = 0;
        status_seen    = 0;
    endfunction

endmodule
