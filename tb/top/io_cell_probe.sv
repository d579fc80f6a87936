// Probe of an ECP5 I/O cell

module io_cell_probe #(
    parameter int KIND = 0
) (
    input wire first,
    input wire second,
    input wire pad
);

    int index = -1;

    // Enter the cell in the testbench table and follow its signals
    initial begin
        #0;
        index = tb_top.io_cell_add(KIND);
        if (index >= 0) begin
            tb_top.io_cell_first[index]  = first;
            tb_top.io_cell_second[index] = second;
            tb_top.io_cell_pad[index]    = pad;
        end
    end

    always @(first) if (index >= 0) tb_top.io_cell_first[index] = first;
    always @(second) if (index >= 0) tb_top.io_cell_second[index] = second;
    always @(pad) if (index >= 0) tb_top.io_cell_pad[index] = pad;

endmodule
