// 8b/10b decoder, IEEE 802.3 clause 36

module dec8b10b (
    input  logic [9:0] code,
    input  logic       rd_in,
    output logic [7:0] data,
    output logic       k,
    output logic       code_error,
    output logic       disparity_error,
    output logic       rd_out
);

    // Look the character up, and judge the code group under both disparities
    logic valid_minus, valid_plus, rd_fixed, rd_value, valid_here, valid_there;

    dec8b10b_lookup lookup (.code, .data, .k);

    dec8b10b_check check (.code, .valid_minus, .valid_plus, .rd_fixed, .rd_value);

    assign valid_here      = rd_in ? valid_plus : valid_minus;
    assign valid_there     = rd_in ? valid_minus : valid_plus;
    assign code_error      = !valid_here && !valid_there;
    assign disparity_error = !valid_here && valid_there;
    assign rd_out          = rd_fixed ? rd_value : rd_in;

endmodule
