// 8b/10b code group check, IEEE 802.3 clause 36

module dec8b10b_check (
    input  logic [9:0] code,
    output logic       valid_minus,
    output logic       valid_plus,
    output logic       rd_fixed,
    output logic       rd_value
);

    logic [5:0] abcdei;
    logic [3:0] fghj;
    logic [2:0] ones6;

    assign abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
    assign fghj   = {code[6], code[7], code[8], code[9]};
    assign ones6  = 3'($countones(abcdei));

    // Sort the 6b sub-block: allowed at each running disparity, whether it sets the disparity, and the y 7
    // forms it allows. K28 and K23, K27, K29 and K30 take the alternate, x 17, 18 and 20 require it at minus
    // and x 11, 13 and 14 at plus, and every other x takes the primary.
    logic six_minus, six_plus, six_fixed, six_value;
    logic alternate_minus, alternate_plus, primary_minus, primary_plus;

    always_comb begin
        six_minus = (ones6 == 3 && abcdei != 6'b000111) || (ones6 == 4 && abcdei != 6'b111100);
        six_plus  = (ones6 == 3 && abcdei != 6'b111000) || (ones6 == 2 && abcdei != 6'b000011);
        six_fixed = ones6 != 3 || abcdei == 6'b000111 || abcdei == 6'b111000;
        six_value = ones6 > 3 || abcdei == 6'b000111;
        case (abcdei)
            6'b001111, 6'b110000:
                {alternate_minus, alternate_plus, primary_minus, primary_plus} = 4'b1100;
            6'b111010, 6'b110110, 6'b101110, 6'b011110, 6'b000101, 6'b001001, 6'b010001, 6'b100001:
                {alternate_minus, alternate_plus, primary_minus, primary_plus} = 4'b1111;
            6'b100011, 6'b010011, 6'b001011:
                {alternate_minus, alternate_plus, primary_minus, primary_plus} = 4'b1001;
            6'b110100, 6'b101100, 6'b011100:
                {alternate_minus, alternate_plus, primary_minus, primary_plus} = 4'b0110;
            default:
                {alternate_minus, alternate_plus, primary_minus, primary_plus} = 4'b0011;
        endcase
    end

    // Sort the 4b sub-block
    logic alternate, primary, four_minus, four_plus;

    assign alternate  = fghj == 4'b0111 || fghj == 4'b1000;
    assign primary    = fghj == 4'b1110 || fghj == 4'b0001;
    assign four_minus = ($countones(fghj) == 3) || ($countones(fghj) == 2 && fghj != 4'b0011);
    assign four_plus  = ($countones(fghj) == 1) || ($countones(fghj) == 2 && fghj != 4'b1100);

    // Judge the whole code group at each incoming disparity
    logic middle_minus, middle_plus;

    assign middle_minus = six_fixed ? six_value : 1'b0;
    assign middle_plus  = six_fixed ? six_value : 1'b1;

    assign valid_minus = six_minus && (middle_minus ? four_plus : four_minus) &&
                         (alternate ? alternate_minus : primary ? primary_minus : 1'b1);
    assign valid_plus  = six_plus && (middle_plus ? four_plus : four_minus) &&
                         (alternate ? alternate_plus : primary ? primary_plus : 1'b1);

    // Follow the running disparity of the received sub-blocks; a balanced code group keeps it
    logic four_fixed, four_value;

    assign four_fixed = $countones(fghj) != 2 || fghj == 4'b0011 || fghj == 4'b1100;
    assign four_value = $countones(fghj) > 2 || fghj == 4'b0011;

    assign rd_fixed = four_fixed || six_fixed;
    assign rd_value = four_fixed ? four_value : six_value;

endmodule
