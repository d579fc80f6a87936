// Event toggle with hold-off

module link_event #(
    parameter int HOLDOFF = 10
) (
    input  logic clk,
    input  logic rst,
    input  logic rst_device,
    input  logic event_in,
    output logic toggle
);

    // Merge events closer than HOLDOFF cycles so that a slower receiver sees every flip; the event is
    // registered first, to keep the sender's logic out of this one's
    logic       seen, pending, pending_next, toggle_next;
    logic [3:0] wait_count, wait_next;

    tmr_reg #(.WIDTH(6)) state_reg (
        .clk, .rst,
        .d({event_in, pending_next, wait_next}),
        .q({seen, pending, wait_count})
    );

    // Keep the toggle through the domain reset, since the receiver would count its return to zero
    tmr_reg #(.WIDTH(1)) toggle_reg (.clk, .rst(rst_device), .d(toggle_next), .q(toggle));

    always_comb begin
        pending_next = pending || seen;
        toggle_next  = toggle;
        wait_next    = (wait_count != 4'd0) ? wait_count - 4'd1 : 4'd0;
        if (pending_next && wait_count == 4'd0) begin
            toggle_next  = !toggle;
            pending_next = 1'b0;
            wait_next    = 4'(HOLDOFF - 1);
        end
    end

endmodule
