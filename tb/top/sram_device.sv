// Pipelined synchronous SRAM, 1M x 72

module sram_device (
    input  logic        clk,
    input  logic [19:0] a,
    input  logic        ce_n,
    input  logic        we_n,
    input  logic        oe_n,
    input  logic        adv_ld_n,
    inout  wire  [71:0] dq
);

    // Device timing (ns): clock to output and setup as the interface budget assumes them, holds assumed here
    real clock_to_output = 3.2;
    real output_hold     = 1.0;
    real setup_time      = 1.5;
    real hold_time       = 0.5;

    // Delay read data by the engine's output delay and the flight both ways, as the I/O budget assumes;
    // every signal toward the SRAM shares the output delay, so only the returning data is shifted
    real board_delay     = 6.5;

    logic [71:0] memory [0:(1 << 20) - 1];

    // Randomize the array at time zero, as at power-up
    initial
        for (int address = 0; address < (1 << 20); address++)
            memory[address] = {$urandom, $urandom, $urandom};

    // Read data driver; the delayed processes only toggle strobes, so the bus logic is not
    // evaluated again at every timed event of the simulation
    logic [71:0] drive_value = '0;
    logic        drive_enable = 1'b0;
    logic        launch_strobe = 1'b0, release_strobe = 1'b0;
    logic [19:0] read_address;

    assign dq = (drive_enable && !oe_n) ? drive_value : 72'bz;

    // Keep launch and release in one block; two blocks writing drive_enable lost the release in Verilator
    logic launch_seen = 1'b0, release_seen = 1'b0;

    always @(launch_strobe or release_strobe) begin
        if (release_strobe != release_seen) begin
            release_seen = release_strobe;
            drive_enable = 1'b0;
        end
        if (launch_strobe != launch_seen) begin
            launch_seen  = launch_strobe;
            drive_value  = memory[read_address];
            drive_enable = 1'b1;
        end
    end

    // Two-stage command pipeline
    logic        issued_valid[2] = '{1'b0, 1'b0};
    logic        issued_write[2] = '{1'b0, 1'b0};
    logic [19:0] issued_address[2];

    longint reads = 0, writes = 0, commands = 0, violations = 0;
    bit     log_enable = 1'b0, trace = 1'b0;
    int     write_log[$];
    logic [71:0] write_data_log[$];

    initial begin
        trace = $test$plusargs("trace_sram");
        void'($value$plusargs("sram_output_hold=%f", output_hold));
        void'($value$plusargs("sram_board_delay=%f", board_delay));
    end

    realtime last_control_change = 0.0, last_data_change = 0.0, last_edge = -100.0;
    bit      last_edge_active = 1'b0, last_edge_sampled_data = 1'b0;

    task automatic violation(input string what);
        violations++;
        if (violations <= 10) $display("%t sram: %s", $realtime, what);
    endtask

    always @(posedge clk) begin
        bit read_now;

        // Check setup of the command and of write data
        if (!ce_n && $realtime - last_control_change < setup_time)
            violation($sformatf("address or control setup %.3f ns", $realtime - last_control_change));
        if (!ce_n && adv_ld_n)
            violation("ADV/LD# is high on an access");
        last_edge_sampled_data = issued_valid[1] && issued_write[1];
        if (last_edge_sampled_data && $realtime - last_data_change < setup_time)
            violation($sformatf("write data setup %.3f ns", $realtime - last_data_change));

        // Store the write issued two edges ago
        if (issued_valid[1] && issued_write[1]) begin
            memory[issued_address[1]] = dq;
            writes++;
            if (log_enable && issued_address[1] < 20'hC0000) begin
                write_log.push_back(int'(issued_address[1]));
                write_data_log.push_back(dq);
            end
            if (trace && log_enable) $display("%t sram: write %05h %018h", $realtime, issued_address[1], dq);
        end

        // Drive the read issued at the previous edge after the clock-to-output time
        read_now = issued_valid[0] && !issued_write[0];
        if (drive_enable)
            fork
                begin
                    #(output_hold + board_delay);
                    release_strobe = !release_strobe;
                end
            join_none
        if (read_now) begin
            reads++;
            if (trace && log_enable) $display("%t sram: read %05h %018h", $realtime, issued_address[0],
                                              memory[issued_address[0]]);
            read_address = issued_address[0];
            fork
                begin
                    #(clock_to_output + board_delay);
                    launch_strobe = !launch_strobe;
                end
            join_none
        end

        // Advance the pipeline
        issued_valid[1]   = issued_valid[0];
        issued_write[1]   = issued_write[0];
        issued_address[1] = issued_address[0];
        if (!ce_n) commands++;
        issued_valid[0]   = !ce_n;
        issued_write[0]   = !we_n;
        issued_address[0] = a;
        last_edge         = $realtime;
        last_edge_active  = !ce_n;
    end

    // Check hold after each edge
    always @(a or ce_n or we_n) begin
        if (last_edge_active && $realtime - last_edge < hold_time)
            violation($sformatf("address or control hold %.3f ns", $realtime - last_edge));
        last_control_change = $realtime;
    end

    always @(dq) begin
        if (last_edge_sampled_data && $realtime - last_edge < hold_time)
            violation($sformatf("write data hold %.3f ns", $realtime - last_edge));
        last_data_change = $realtime;
    end

    // Hooks for fault injection
    task automatic flip_bit(input int address, input int position);
        memory[address][position] = !memory[address][position];
    endtask

    function automatic logic [71:0] peek(input int address);
        return memory[address];
    endfunction

    task automatic start_log();
        write_log.delete();
        write_data_log.delete();
        log_enable = 1'b1;
    endtask

endmodule
