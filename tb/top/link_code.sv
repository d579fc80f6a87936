// Link coding for the top-level testbench

package link_code;

    // Symbols hold bit a in bit 0, the first bit on the wire
    localparam logic [7:0] K28_1 = 8'h3C;
    localparam logic [7:0] K28_3 = 8'h7C;
    localparam logic [7:0] K28_5 = 8'hBC;
    localparam logic [7:0] K27_7 = 8'hFB;
    localparam logic [7:0] K29_7 = 8'hFD;

    localparam logic [7:0] PACKET_LIST_START  = 8'h01;
    localparam logic [7:0] PACKET_LIST_DATA   = 8'h02;
    localparam logic [7:0] PACKET_GLYPH_START = 8'h03;
    localparam logic [7:0] PACKET_GLYPH_DATA  = 8'h04;
    localparam logic [7:0] PACKET_FRAME_START = 8'h10;
    localparam logic [7:0] PACKET_EDGES       = 8'h11;
    localparam logic [7:0] PACKET_FRAME_END   = 8'h12;

    // Column between the sender's producer and its serializer: kind 83:82, packet length 81:72 (on /S/),
    // control flags 71:64 and data 63:0
    typedef logic [83:0] column_t;

    localparam logic [1:0] COLUMN_PACKET = 2'd0;
    localparam logic [1:0] COLUMN_FILL   = 2'd1;
    localparam logic [1:0] COLUMN_ALIGN  = 2'd2;
    localparam logic [1:0] COLUMN_STATUS = 2'd3;

    function automatic column_t make_column(input logic [1:0] kind, input logic [9:0] length,
                                            input logic [7:0] control, input logic [63:0] data);
        return {kind, length, control, data};
    endfunction

    // Output link content handed from the receiver to the checker: kind 146:144, value 143:64, time in ps 63:0
    typedef logic [146:0] item_t;

    localparam logic [2:0] ITEM_FRAME_START = 3'd0;
    localparam logic [2:0] ITEM_EDGE        = 3'd1;
    localparam logic [2:0] ITEM_FRAME_END   = 3'd2;
    localparam logic [2:0] ITEM_LINK_DOWN   = 3'd3;
    localparam logic [2:0] ITEM_LINK_UP     = 3'd4;

    // What a frame must look like
    typedef enum int {FRAME_VALID, FRAME_LIST_ERROR, FRAME_ABORTED, FRAME_ANY} frame_mode_t;

    // 5b/6b sub-blocks as abcdei for negative running disparity, a in bit 5
    function automatic logic [5:0] six_negative(input int x);
        case (x)
            0:  return 6'b100111;  1:  return 6'b011101;  2:  return 6'b101101;  3:  return 6'b110001;
            4:  return 6'b110101;  5:  return 6'b101001;  6:  return 6'b011001;  7:  return 6'b111000;
            8:  return 6'b111001;  9:  return 6'b100101;  10: return 6'b010101;  11: return 6'b110100;
            12: return 6'b001101;  13: return 6'b101100;  14: return 6'b011100;  15: return 6'b010111;
            16: return 6'b011011;  17: return 6'b100011;  18: return 6'b010011;  19: return 6'b110010;
            20: return 6'b001011;  21: return 6'b101010;  22: return 6'b011010;  23: return 6'b111010;
            24: return 6'b110011;  25: return 6'b100110;  26: return 6'b010110;  27: return 6'b110110;
            28: return 6'b001110;  29: return 6'b101110;  30: return 6'b011110;  default: return 6'b101011;
        endcase
    endfunction

    // 3b/4b sub-blocks as fghj for negative running disparity, f in bit 3
    function automatic logic [3:0] four_data_negative(input int y);
        case (y)
            0: return 4'b1011;  1: return 4'b1001;  2: return 4'b0101;  3: return 4'b1100;
            4: return 4'b1101;  5: return 4'b1010;  6: return 4'b0110;  default: return 4'b1110;
        endcase
    endfunction

    function automatic logic [3:0] four_control_negative(input int y);
        case (y)
            0: return 4'b1011;  1: return 4'b0110;  2: return 4'b1010;  3: return 4'b1100;
            4: return 4'b1101;  5: return 4'b0101;  6: return 4'b1001;  default: return 4'b0111;
        endcase
    endfunction

    function automatic int ones(input logic [5:0] value, input int width);
        int count = 0;
        for (int i = 0; i < width; i++) count += value[i];
        return count;
    endfunction

    // Sub-block for positive disparity: the complement of an unbalanced block, of D.7 and of D.x.3
    function automatic logic [5:0] pick6(input logic [5:0] negative, input logic positive);
        if (!positive) return negative;
        if (ones(negative, 6) != 3 || negative == 6'b111000) return ~negative;
        return negative;
    endfunction

    function automatic logic [3:0] pick4(input logic [3:0] negative, input logic positive);
        if (!positive) return negative;
        if (ones({2'b00, negative}, 4) != 2 || negative == 4'b1100) return ~negative;
        return negative;
    endfunction

    function automatic logic valid_control(input logic [7:0] value);
        return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
    endfunction

    // Encode one byte; disparity 1 is positive, and the result holds the new disparity above the symbol
    function automatic logic [10:0] encode(input logic [7:0] value, input logic control, input logic disparity_in);
        int x, y;
        logic disparity;
        logic [5:0] six;
        logic [3:0] four;
        logic [9:0] symbol;
        x = value[4:0];
        y = value[7:5];
        disparity = disparity_in;

        // Sub-block 5b/6b
        if (control && x == 28) six = disparity ? 6'b110000 : 6'b001111;
        else                    six = pick6(six_negative(x), disparity);
        if (ones(six, 6) > 3) disparity = 1'b1;
        else if (ones(six, 6) < 3) disparity = 1'b0;

        // Sub-block 3b/4b, with the alternate D.x.A7 that avoids a run of five
        if (control) four = disparity ? ~four_control_negative(y) : four_control_negative(y);
        else if (y == 7 && ((!disparity && (x == 17 || x == 18 || x == 20)) ||
                            (disparity && (x == 11 || x == 13 || x == 14))))
            four = disparity ? 4'b1000 : 4'b0111;
        else four = pick4(four_data_negative(y), disparity);
        if (ones({2'b00, four}, 4) > 2) disparity = 1'b1;
        else if (ones({2'b00, four}, 4) < 2) disparity = 1'b0;

        // Put a in bit 0
        for (int i = 0; i < 6; i++) symbol[i] = six[5 - i];
        for (int i = 0; i < 4; i++) symbol[6 + i] = four[3 - i];
        return {disparity, symbol};
    endfunction

    // Decode tables built from the encoder: value, control flag and the disparities that may send it
    logic [7:0] decode_value[1024];
    logic       decode_control[1024];
    logic [1:0] decode_allowed[1024];
    logic [1:0] decode_next[1024];
    bit         tables_ready = 0;

    function automatic void build_tables();
        logic [10:0] coded;
        logic [9:0]  symbol;
        for (int i = 0; i < 1024; i++) begin
            decode_allowed[i] = 2'b00;
            decode_value[i]   = 8'h00;
            decode_control[i] = 1'b0;
            decode_next[i]    = 2'b00;
        end
        for (int control = 0; control < 2; control++)
            for (int value = 0; value < 256; value++)
                for (int start = 0; start < 2; start++) begin
                    if (control == 1 && !valid_control(8'(value))) continue;
                    coded  = encode(8'(value), control[0], start[0]);
                    symbol = coded[9:0];
                    if (decode_allowed[symbol] != 0 &&
                        (decode_value[symbol] != 8'(value) || decode_control[symbol] != control[0]))
                        $fatal(1, "8b/10b table: symbol %03h is two codes", symbol);
                    decode_value[symbol]   = 8'(value);
                    decode_control[symbol] = control[0];
                    decode_allowed[symbol][start] = 1'b1;
                    decode_next[symbol][start]    = coded[10];
                end
        tables_ready = 1;
    endfunction

    // Decode one symbol into {good, new disparity, control, value}; good is clear for a code that is
    // unknown or wrong for the disparity, and the disparity then follows the code
    function automatic logic [10:0] decode(input logic [9:0] symbol, input logic disparity);
        if (!tables_ready) build_tables();
        if (decode_allowed[symbol][disparity])
            return {1'b1, decode_next[symbol][disparity], decode_control[symbol], decode_value[symbol]};
        if (decode_allowed[symbol] != 0)
            return {1'b0, decode_next[symbol][!disparity], decode_control[symbol], decode_value[symbol]};
        return {1'b0, disparity, decode_control[symbol], decode_value[symbol]};
    endfunction

    function automatic bit is_comma(input logic [9:0] symbol);
        return symbol == 10'b0101111100 || symbol == 10'b1010000011;
    endfunction

    // CRC-32 of IEEE 802.3, the same as zlib's
    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
        crc ^= {24'h0, value};
        for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        return crc;
    endfunction

    function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] word);
        for (int i = 0; i < 8; i++) crc = crc_byte(crc, word[8 * i +: 8]);
        return crc;
    endfunction

    function automatic logic [63:0] header_word(input logic [7:0] kind, input int count,
                                                input logic [15:0] number, input logic [31:0] specific);
        return {specific, number, 8'(count - 1), kind};
    endfunction

endpackage
