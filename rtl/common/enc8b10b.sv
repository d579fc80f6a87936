// 8b/10b encoder, IEEE 802.3 clause 36

module enc8b10b (
    input  logic [7:0] data,
    input  logic       k,
    input  logic       rd_in,
    output logic [9:0] code,
    output logic       rd_out
);

    // Look up abcdei for running disparity minus
    function automatic logic [5:0] code6_minus(input logic [4:0] x);
        case (x)
            5'd0:  return 6'b100111;
            5'd1:  return 6'b011101;
            5'd2:  return 6'b101101;
            5'd3:  return 6'b110001;
            5'd4:  return 6'b110101;
            5'd5:  return 6'b101001;
            5'd6:  return 6'b011001;
            5'd7:  return 6'b111000;
            5'd8:  return 6'b111001;
            5'd9:  return 6'b100101;
            5'd10: return 6'b010101;
            5'd11: return 6'b110100;
            5'd12: return 6'b001101;
            5'd13: return 6'b101100;
            5'd14: return 6'b011100;
            5'd15: return 6'b010111;
            5'd16: return 6'b011011;
            5'd17: return 6'b100011;
            5'd18: return 6'b010011;
            5'd19: return 6'b110010;
            5'd20: return 6'b001011;
            5'd21: return 6'b101010;
            5'd22: return 6'b011010;
            5'd23: return 6'b111010;
            5'd24: return 6'b110011;
            5'd25: return 6'b100110;
            5'd26: return 6'b010110;
            5'd27: return 6'b110110;
            5'd28: return 6'b001110;
            5'd29: return 6'b101110;
            5'd30: return 6'b011110;
            default: return 6'b101011;
        endcase
    endfunction

    // Look up fghj for running disparity minus
    function automatic logic [3:0] code4_minus(input logic [2:0] y, input logic control, input logic alternate);
        if (control)
            case (y)
                3'd0: return 4'b1011;
                3'd1: return 4'b0110;
                3'd2: return 4'b1010;
                3'd3: return 4'b1100;
                3'd4: return 4'b1101;
                3'd5: return 4'b0101;
                3'd6: return 4'b1001;
                default: return 4'b0111;
            endcase
        case (y)
            3'd0: return 4'b1011;
            3'd1: return 4'b1001;
            3'd2: return 4'b0101;
            3'd3: return 4'b1100;
            3'd4: return 4'b1101;
            3'd5: return 4'b1010;
            3'd6: return 4'b0110;
            default: return alternate ? 4'b0111 : 4'b1110;
        endcase
    endfunction

    logic [4:0] x;
    logic [2:0] y;
    logic       k28;

    assign x   = data[4:0];
    assign y   = data[7:5];
    assign k28 = k && (x == 5'd28);

    // Look up the 6b sub-block for minus, and whether plus inverts it and whether it moves the disparity
    logic [5:0] abcdei_minus, abcdei;
    logic       invert6, swing6;

    always_comb begin
        abcdei_minus = k28 ? 6'b001111 : code6_minus(x);
        swing6       = $countones(abcdei_minus) != 3;
        invert6      = swing6 || x == 5'd7;
    end

    // Look up the 4b sub-block for both middle disparities before the disparity is known, so the running
    // disparity enters only the last selects
    function automatic logic [3:0] code4_at(input logic [2:0] y_in, input logic control, input logic [4:0] x_in,
                                            input logic middle);
        logic       alternate;
        logic [3:0] minus, code4;
        alternate = (!middle && (x_in == 5'd17 || x_in == 5'd18 || x_in == 5'd20)) ||
                    ( middle && (x_in == 5'd11 || x_in == 5'd13 || x_in == 5'd14));
        minus     = code4_minus(y_in, control, alternate);
        code4     = (middle && ($countones(minus) != 2 || y_in == 3'd3 || control)) ? ~minus : minus;
        return code4;
    endfunction

    logic [3:0] four_minus, four_plus;

    assign four_minus = code4_at(y, k, x, 1'b0);
    assign four_plus  = code4_at(y, k, x, 1'b1);

    // Apply the running disparity. Neither the inversion nor the choice of y 7 form changes whether the 4b
    // sub-block is balanced, so the outgoing disparity follows from the weights of the looked-up sub-blocks.
    logic       rd_middle, swing4;
    logic [3:0] fghj;

    assign abcdei    = (rd_in && invert6) ? ~abcdei_minus : abcdei_minus;
    assign rd_middle = swing6 ? !rd_in : rd_in;
    assign fghj      = rd_middle ? four_plus : four_minus;
    assign swing4    = $countones(four_minus) != 2;
    assign rd_out    = rd_in ^ swing6 ^ swing4;

    // Send bit a first, so a is bit 0
    assign code = {fghj[0], fghj[1], fghj[2], fghj[3],
                   abcdei[0], abcdei[1], abcdei[2], abcdei[3], abcdei[4], abcdei[5]};

endmodule
