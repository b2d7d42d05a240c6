// =============================================================================
// dqe_clock_forward.sv : forwarded clock output driver
// =============================================================================

// The clock leaves through a clock gate so that it stops while the link is
// held in reset. The gate keeps the forwarded edge on the same phase as the
// launching flops.
module dqe_clock_forward (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic clk_out
);

    ICGx2_ASAP7_75t_R u_forward_gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_out)
    );

endmodule
