// =============================================================================
// dqe_event_counter.sv : clock-gated event counter with clear
// =============================================================================

module dqe_event_counter #(
    parameter int STEP_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  clear,
    input  logic [STEP_WIDTH-1:0] step,
    output logic [31:0]           value
);

    logic counter_clk;

    // The gate also opens in reset, so that the count returns to zero
    dqe_clock_gate u_counter_gate (
        .clk         (clk),
        .enable      (clear | (|step) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    // A clear in the same cycle as an event leaves the event counted
    always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
            value <= '0;
        end else if (clear) begin
            value <= 32'(step);
        end else begin
            value <= value + 32'(step);
        end
    end

endmodule
