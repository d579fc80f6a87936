// 8b/10b character lookup, IEEE 802.3 clause 36

module dec8b10b_lookup (
    input  logic [9:0] code,
    output logic [7:0] data,
    output logic       k
);

    logic [5:0] abcdei;
    logic [3:0] fghj;

    assign abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
    assign fghj   = {code[6], code[7], code[8], code[9]};

    // Look up abcdei for running disparity minus
    function automatic logic [5:0] code6_minus(input int x);
        case (x)
            0:  return 6'b100111;
            1:  return 6'b011101;
            2:  return 6'b101101;
            3:  return 6'b110001;
            4:  return 6'b110101;
            5:  return 6'b101001;
            6:  return 6'b011001;
            7:  return 6'b111000;
            8:  return 6'b111001;
            9:  return 6'b100101;
            10: return 6'b010101;
            11: return 6'b110100;
            12: return 6'b001101;
            13: return 6'b101100;
            14: return 6'b011100;
            15: return 6'b010111;
            16: return 6'b011011;
            17: return 6'b100011;
            18: return 6'b010011;
            19: return 6'b110010;
            20: return 6'b001011;
            21: return 6'b101010;
            22: return 6'b011010;
            23: return 6'b111010;
            24: return 6'b110011;
            25: return 6'b100110;
            26: return 6'b010110;
            27: return 6'b110110;
            28: return 6'b001110;
            29: return 6'b101110;
            30: return 6'b011110;
            default: return 6'b101011;
        endcase
    endfunction

    // Complement the unbalanced entries and the alternate of D.7 for plus
    function automatic logic [5:0] code6_plus(input int x);
        logic [5:0] minus;
        minus = code6_minus(x);
        return ($countones(minus) != 3 || x == 7) ? ~minus : minus;
    endfunction

    // Reverse the 6b sub-block from either column; only valid code groups need a defined result
    logic [4:0] x;
    logic       k28, k28_plus;

    always_comb begin
        x = 5'd0;
        for (int i = 0; i < 32; i++)
            if (abcdei == code6_minus(i) || abcdei == code6_plus(i)) x = 5'(i);
        k28      = abcdei == 6'b001111 || abcdei == 6'b110000;
        k28_plus = abcdei == 6'b110000;
        if (k28) x = 5'd28;
    end

    // Reverse the 4b sub-block. K28 at plus sends the balanced sub-blocks of y 1, 2, 5 and 6 inverted, so
    // invert fghj there and read every character from the data column.
    logic [3:0] group;
    logic [2:0] y;
    logic       alternate;

    assign group     = k28_plus ? ~fghj : fghj;
    assign alternate = group == 4'b0111 || group == 4'b1000;

    always_comb
        case (group)
            4'b1011, 4'b0100: y = 3'd0;
            4'b1001:          y = 3'd1;
            4'b0101:          y = 3'd2;
            4'b1100, 4'b0011: y = 3'd3;
            4'b1101, 4'b0010: y = 3'd4;
            4'b1010:          y = 3'd5;
            4'b0110:          y = 3'd6;
            default:          y = 3'd7;
        endcase

    // Mark K28 and the alternate y 7 after x 23, 27, 29 and 30, which only control characters use there
    assign data = {y, x};
    assign k    = k28 || (alternate && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));

endmodule
