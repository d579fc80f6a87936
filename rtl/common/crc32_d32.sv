// CRC-32 over one 32-bit word

module crc32_d32 (
    input  logic [31:0] crc_in,
    input  logic [31:0] data,
    output logic [31:0] crc_out
);

    // Run the bitwise update, byte 0 first and each byte from bit 0
    function automatic logic [31:0] update(input logic [31:0] crc, input logic [31:0] word);
        for (int i = 0; i < 32; i++)
            crc = (crc >> 1) ^ ((crc[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
        return crc;
    endfunction

    // Tabulate which inputs feed each output bit, so synthesis sees plain XOR trees; the table is flat because
    // some simulators take no packed array parameters
    function automatic logic [32*64-1:0] feed_matrix();
        logic [31:0] response;
        feed_matrix = '0;
        for (int p = 0; p < 64; p++) begin
            if (p < 32) response = update(32'(1) << p, 32'h0);
            else        response = update(32'h0, 32'(1) << (p - 32));
            for (int i = 0; i < 32; i++) feed_matrix[64*i + p] = response[i];
        end
    endfunction

    localparam logic [32*64-1:0] FEED = feed_matrix();

    always_comb
        for (int i = 0; i < 32; i++) crc_out[i] = ^(FEED[64*i +: 64] & {data, crc_in});

endmodule
