// Chord normal and length

module chord_norm (
    input  logic               clk,
    input  logic               rst,
    input  logic               flush,

    input  logic               in_valid,
    output logic               in_ready,
    input  logic signed [16:0] dx,
    input  logic signed [16:0] dy,

    output logic               nx_valid,
    output logic               ny_valid,
    output logic               len_valid,
    output logic signed [17:0] normal,
    output logic [16:0]        len
);

    // Steps of one chord on the shared multiplier, named after the product formed in each. The
    // product register alone takes the products of SQUARE_Y, SCALE_T and DENORM.
    /* verilator lint_off UNUSEDPARAM */
    localparam logic [4:0] IDLE      = 5'd0;
    localparam logic [4:0] PREPARE   = 5'd1;
    localparam logic [4:0] SCALE_X   = 5'd2;
    localparam logic [4:0] SCALE_Y   = 5'd3;
    localparam logic [4:0] SQUARE_X  = 5'd4;
    localparam logic [4:0] SQUARE_Y  = 5'd5;
    localparam logic [4:0] SUM       = 5'd6;
    localparam logic [4:0] SEED      = 5'd7;
    localparam logic [4:0] SQUARE_Y0 = 5'd8;
    localparam logic [4:0] SCALE_T   = 5'd9;
    localparam logic [4:0] WEIGHT    = 5'd10;
    localparam logic [4:0] NEWTON    = 5'd11;
    localparam logic [4:0] NORMAL_X  = 5'd12;
    localparam logic [4:0] NORMAL_Y  = 5'd13;
    localparam logic [4:0] LENGTH    = 5'd14;
    localparam logic [4:0] DENORM    = 5'd15;
    localparam logic [4:0] ROUND     = 5'd16;
    /* verilator lint_on UNUSEDPARAM */

    // Operand register loads
    localparam logic [2:0] HOLD     = 3'd0;
    localparam logic [2:0] POWER    = 3'd1;
    localparam logic [2:0] VECTOR_X = 3'd2;
    localparam logic [2:0] VECTOR_Y = 3'd3;
    localparam logic [2:0] SEED_OUT = 3'd4;
    localparam logic [2:0] Q        = 3'd5;
    localparam logic [2:0] HIGH     = 3'd6;
    localparam logic [2:0] W        = 3'd7;

    // Control state
    logic [4:0] step, step_next;
    logic [2:0] load_a, load_a_next, load_b, load_b_next;

    tmr_reg #(.WIDTH(5)) step_reg (.clk, .rst, .d(step_next), .q(step));
    tmr_reg #(.WIDTH(6)) load_reg (.clk, .rst, .d({load_a_next, load_b_next}), .q({load_a, load_b}));

    assign in_ready = step == IDLE && !flush;

    always_comb begin
        step_next = step;
        if (step == IDLE) begin
            if (in_valid) step_next = PREPARE;
        end else if (step == ROUND) begin
            step_next = IDLE;
        end else begin
            step_next = step + 5'd1;
        end
        if (flush) step_next = IDLE;
    end

    // Decode the operand loads of each step one step ahead, so that they come straight from registers
    always_comb
        case (step_next)
            PREPARE:   {load_a_next, load_b_next} = {POWER,    VECTOR_X};
            SCALE_X:   {load_a_next, load_b_next} = {POWER,    VECTOR_Y};
            SCALE_Y:   {load_a_next, load_b_next} = {VECTOR_X, VECTOR_X};
            SQUARE_X:  {load_a_next, load_b_next} = {VECTOR_Y, VECTOR_Y};
            SEED:      {load_a_next, load_b_next} = {SEED_OUT, SEED_OUT};
            SQUARE_Y0: {load_a_next, load_b_next} = {Q,        HIGH};
            WEIGHT:    {load_a_next, load_b_next} = {SEED_OUT, W};
            NEWTON:    {load_a_next, load_b_next} = {VECTOR_Y, HIGH};
            NORMAL_X:  {load_a_next, load_b_next} = {VECTOR_X, HOLD};
            NORMAL_Y:  {load_a_next, load_b_next} = {Q,        HOLD};
            LENGTH:    {load_a_next, load_b_next} = {POWER,    HIGH};
            default:   {load_a_next, load_b_next} = {HOLD,     HOLD};
        endcase

    // Datapath registers
    logic signed [16:0] vector_x, vector_y;
    logic [3:0]         exponent;
    logic               negative_x, negative_y;
    logic signed [17:0] operand_a, operand_b;
    logic [29:0]        square_x;
    logic [16:0]        q_high;
    logic [1:0]         carry;
    logic signed [35:0] product;
    logic [32:0]        product_q;

    // Take magnitudes and the leading one, halving the field at each level
    function automatic logic [3:0] leading_one(input logic [15:0] value);
        logic [7:0] byte_part;
        logic [3:0] nibble;
        /* verilator lint_off UNUSEDSIGNAL */
        // The low bit of the last pair never decides the result
        logic [1:0] pair;
        /* verilator lint_on UNUSEDSIGNAL */
        leading_one[3] = |value[15:8];
        byte_part      = leading_one[3] ? value[15:8] : value[7:0];
        leading_one[2] = |byte_part[7:4];
        nibble         = leading_one[2] ? byte_part[7:4] : byte_part[3:0];
        leading_one[1] = |nibble[3:2];
        pair           = leading_one[1] ? nibble[3:2] : nibble[1:0];
        leading_one[0] = pair[1];
    endfunction

    logic [15:0] magnitude_x, magnitude_y;
    logic        halve;

    assign magnitude_x = 16'(dx[16] ? -dx : dx);
    assign magnitude_y = 16'(dy[16] ? -dy : dy);
    assign halve       = magnitude_x[15] || magnitude_y[15];

    // Form +-2^(15-e) to scale the vector and 2^(e+1) to scale the length back
    logic [4:0]  power_shift;
    logic        power_negative;
    logic [17:0] power;

    assign power_shift    = step == LENGTH ? 5'(exponent) + 5'd1 : {1'b0, ~exponent};
    assign power_negative = step == PREPARE ? negative_x : !negative_y && step == SCALE_X;
    assign power          = power_negative ? 18'h3ffff << power_shift : 18'h00001 << power_shift;

    // Multiply the operand registers, which take their next values from this product
    /* verilator lint_off UNUSEDSIGNAL */
    // The low bits of the sum only carry into the kept ones
    logic [30:0] square_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] seed;
    logic [16:0] w;

    assign product    = operand_a * operand_b;
    assign square_sum = 31'(square_x) + 31'(product_q[29:0]);
    assign w          = 17'((18'd196608 - product_q[31:14]) >> 1);

    stroke_seed_rom seed_rom (.index(q_high[16:9]), .seed);

    always_ff @(posedge clk) begin
        product_q <= product[32:0];

        case (load_a)
            POWER:    operand_a <= power;
            VECTOR_X: operand_a <= 18'(vector_x);
            VECTOR_Y: operand_a <= 18'(vector_y);
            SEED_OUT: operand_a <= 18'(seed);
            Q:        operand_a <= 18'(q_high);
            default: ;
        endcase
        case (load_b)
            VECTOR_X: operand_b <= 18'(vector_x);
            VECTOR_Y: operand_b <= 18'(vector_y);
            SEED_OUT: operand_b <= 18'(seed);
            HIGH:     operand_b <= 18'(product[31:16]);
            W:        operand_b <= 18'(w);
            default: ;
        endcase

        case (step)
            // Clear the low bit of a magnitude when the larger one is 2^15 or more, so that halving the
            // scaled value truncates toward zero
            IDLE: begin
                vector_x   <= 17'({magnitude_x[15:1], magnitude_x[0] && !halve});
                vector_y   <= 17'({magnitude_y[15:1], magnitude_y[0] && !halve});
                negative_x <= dx[16];
                negative_y <= dy[16];
                exponent   <= leading_one(magnitude_x | magnitude_y);
            end
            SCALE_X:  vector_x <= 17'(product >>> 1);
            SCALE_Y:  vector_y <= 17'(product >>> 1);
            SQUARE_X: square_x <= product[29:0];
            SUM:      q_high   <= square_sum[30:14];
            // The length is (qh y1 + 2^(29-e)) >> (30-e). DENORM scales (qh y1) >> 16 by 2^(e+1), and the
            // two bits this drops count only for e of 14 and 15, so they are kept here and added back.
            LENGTH:   carry    <= exponent == 4'd15 ? 2'(product[15]) + 2'(product[14]) :
                                  exponent == 4'd14 ? 2'(product[15]) : 2'd0;
            default: ;
        endcase
    end

    // Hand each result over in the step that forms it
    assign nx_valid  = step == NORMAL_X;
    assign ny_valid  = step == NORMAL_Y;
    assign len_valid = step == ROUND;
    assign normal    = product[31:14];
    assign len       = 17'((19'(product_q[32:14]) + 19'(2 * carry) + 19'd1) >> 1);

endmodule
