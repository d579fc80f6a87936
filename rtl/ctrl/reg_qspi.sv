// QSPI target

module reg_qspi (
    input  logic        clk,
    input  logic        rst,

    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    input  logic [3:0]  qspi_io_in,
    output logic [3:0]  qspi_io_out,
    (* keep *)
    output logic [3:0]  qspi_io_oe,

    output logic        write_valid,
    output logic [15:0] write_addr,
    output logic [31:0] write_data,

    output logic        read_valid,
    output logic [15:0] read_addr,
    output logic [1:0]  read_tag,
    input  logic        read_done,
    input  logic [1:0]  read_done_tag,
    input  logic [31:0] read_data
);

    localparam logic [2:0] P_CMD    = 3'd0;
    localparam logic [2:0] P_ADDR   = 3'd1;
    localparam logic [2:0] P_DUMMY  = 3'd2;
    localparam logic [2:0] P_WRITE  = 3'd3;
    localparam logic [2:0] P_READ   = 3'd4;
    localparam logic [2:0] P_IGNORE = 3'd5;

    localparam logic [7:0] CMD_WRITE = 8'h02;
    localparam logic [7:0] CMD_READ  = 8'h0B;

    // Sample every pin in three chains and vote, because the pins reach fabric flops and a single upset sample
    // would add or hide an SCK edge
    logic       sck_now, sck_before, cs_now, rise;
    logic [3:0] io_now;

    tmr_sync #(.WIDTH(6), .RESET(6'b010000)) pin_sync (
        .clk, .d({qspi_sck, qspi_cs_n, qspi_io_in}), .q({sck_now, cs_now, io_now})
    );

    // Find the rising edge of SCK
    tmr_reg #(.WIDTH(1)) sck_reg (.clk, .rst, .d(sck_now), .q(sck_before));

    assign rise = sck_now && !sck_before && !cs_now;

    // Transaction state; after a reset wait for the host to deselect
    logic [2:0]  phase, phase_next;
    logic [2:0]  count, count_next;
    logic [3:0]  command_high, command_high_next;
    logic [15:0] address, address_next;
    logic [1:0]  tag, tag_next;
    logic        word_ready, word_ready_next;
    logic        driving, driving_next;
    logic        reading, reading_next;

    tmr_reg #(.WIDTH(3), .RESET(P_IGNORE)) phase_reg (.clk, .rst, .d(phase_next), .q(phase));
    tmr_reg #(.WIDTH(3))  count_reg   (.clk, .rst, .d(count_next),        .q(count));
    tmr_reg #(.WIDTH(4))  command_reg (.clk, .rst, .d(command_high_next), .q(command_high));
    tmr_reg #(.WIDTH(16)) address_reg (.clk, .rst, .d(address_next),      .q(address));
    tmr_reg #(.WIDTH(5))  flags_reg (
        .clk, .rst,
        .d({tag_next, word_ready_next, driving_next, reading_next}),
        .q({tag, word_ready, driving, reading})
    );

    // Data shifters
    logic [27:0] shift_in;
    logic [31:0] next_word, shift_out;
    logic        load, advance, write_now, read_now;

    always_comb begin
        phase_next        = phase;
        count_next        = count;
        command_high_next = command_high;
        address_next      = address;
        tag_next          = tag;
        word_ready_next   = word_ready;
        driving_next      = driving;
        reading_next      = reading;
        write_now         = 1'b0;
        read_now          = 1'b0;
        load              = 1'b0;
        advance           = 1'b0;

        if (cs_now) begin
            phase_next   = P_CMD;
            count_next   = '0;
            driving_next = 1'b0;
        end else if (rise) begin
            count_next = count + 1'b1;
            case (phase)
                P_CMD:
                    if (count == 3'd0) begin
                        command_high_next = io_now;
                    end else begin
                        count_next   = '0;
                        reading_next = {command_high, io_now} == CMD_READ;
                        if ({command_high, io_now} == CMD_WRITE || {command_high, io_now} == CMD_READ)
                            phase_next = P_ADDR;
                        else
                            phase_next = P_IGNORE;
                    end

                P_ADDR: begin
                    address_next = {address[11:0], io_now};
                    if (count == 3'd3) begin
                        count_next = '0;
                        if (reading) begin
                            phase_next      = P_DUMMY;
                            read_now        = 1'b1;
                            tag_next        = tag + 1'b1;
                            word_ready_next = 1'b0;
                        end else begin
                            phase_next = P_WRITE;
                        end
                    end
                end

                P_WRITE:
                    if (count == 3'd7) write_now = 1'b1;

                // The host sampled a nibble on this edge, so launch the next one
                P_DUMMY, P_READ:
                    if (phase == P_READ && count != 3'd7) begin
                        advance = 1'b1;
                    end else if (phase == P_READ || count == 3'd3) begin
                        load            = 1'b1;
                        count_next      = '0;
                        phase_next      = P_READ;
                        driving_next    = 1'b1;
                        read_now        = 1'b1;
                        address_next    = address + 1'b1;
                        tag_next        = tag + 1'b1;
                        word_ready_next = 1'b0;
                    end

                default: ;
            endcase
        end

        // Step to the next register of a burst write once the request has gone out with this address
        if (write_valid) address_next = address + 1'b1;

        // Keep a word that answers the newest request
        if (read_done && read_done_tag == tag && !read_now) word_ready_next = 1'b1;
    end

    // Register the requests for the register file. The address register holds the address of a request in
    // the clock it is made, since the next SCK edge is at least two clocks later.
    tmr_reg #(.WIDTH(4)) request_reg (
        .clk, .rst,
        .d({write_now, read_now, tag_next}),
        .q({write_valid, read_valid, read_tag})
    );

    assign write_addr = address;
    assign read_addr  = address;

    always_ff @(posedge clk)
        if (write_now) write_data <= {shift_in, io_now};

    always_ff @(posedge clk) begin
        if (rise && phase == P_WRITE) shift_in <= {shift_in[23:0], io_now};
        if (read_done && read_done_tag == tag && !read_now) next_word <= read_data;
    end

    // Launch read nibbles from the output registers; a late word reads as zero
    always_ff @(posedge clk) begin
        if (load) begin
            qspi_io_out <= word_ready ? next_word[31:28] : 4'd0;
            shift_out   <= word_ready ? {next_word[27:0], 4'd0} : 32'd0;
        end else if (advance) begin
            qspi_io_out <= shift_out[31:28];
            shift_out   <= {shift_out[27:0], 4'd0};
        end
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) qspi_io_oe <= '0;
        else     qspi_io_oe <= {4{driving_next}};

endmodule
