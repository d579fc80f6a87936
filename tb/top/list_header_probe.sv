// Probe of list headers on their way to the SRAM

module list_header_probe #(
    parameter int POINT = 0
) (
    input wire clk,
    input wire seen
);

    // Note the time of every clock edge at which the event is seen
    always @(posedge clk) if (seen) tb_top.probe_note(POINT, $realtime);

endmodule
