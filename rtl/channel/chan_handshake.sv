// =============================================================================
// chan_handshake.sv : one side of a crossing's reset handshake
// =============================================================================

module chan_handshake #(
    // Set on exactly one side of a crossing
    parameter bit LEADER = 1'b0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       far_rst_n,
    input  logic [1:0] far_state,
    output logic [1:0] state,
    output logic       running,
    output logic       clear
);

    // A side steps only while the far side is in the same phase or one ahead,
    // so a late view of the far side can delay a step but never be taken for
    // a later phase. Each step changes one bit of the code.
    localparam logic [1:0] RUN   = 2'b00;
    localparam logic [1:0] STOP  = 2'b01;
    localparam logic [1:0] ZERO  = 2'b11;
    localparam logic [1:0] READY = 2'b10;

    function automatic logic [1:0] next_phase(input logic [1:0] phase);
        return {phase[0], ~phase[1]};
    endfunction

    // Cycles that the hold outlasts its synchronizer's release
    localparam int SETTLE_CYCLES = 6;

    logic                     far_same;
    logic                     far_ahead;
    logic                     far_apart;
    logic                     reset_pending;
    logic                     step;
    logic [1:0]               state_next;
    logic                     both_reset_n;
    logic [SETTLE_CYCLES-1:0] settle;
    logic                     hold;

    // -------------------------------------------------------------------------
    // Hold while both domains are in reset
    // -------------------------------------------------------------------------

    // Both sides are held in ZERO from the moment both domains are in reset,
    // since the hold is asserted asynchronously, and each lets go only after
    // its view of the other shows ZERO. A phase forced on one side alone can
    // be seen by the far side as a step back or two ahead. The hold also gives
    // the phases a known value at power-up.
    dqe_reset_sync #(.REGISTERED_OUTPUT(1'b1)) u_both_reset (
        .clk       (clk),
        .rst_n_in  (rst_n | far_rst_n),
        .rst_n_out (both_reset_n)
    );

    always_ff @(posedge clk) begin
        settle <= {settle[SETTLE_CYCLES-2:0], both_reset_n};
    end

    assign hold = ~(both_reset_n & (&settle));

    // -------------------------------------------------------------------------
    // Phase steps
    // -------------------------------------------------------------------------

    assign far_same  = (far_state == state);
    assign far_ahead = (far_state == next_phase(state));
    assign far_apart = (far_state == ~state);

    // A reset in RUN or READY is kept until the side reaches STOP, since it
    // may not leave RUN while the far side is still in READY. A short reset
    // is therefore never lost, also one that comes while READY is shown.
    always_ff @(posedge clk) begin
        if (hold || state == STOP || state == ZERO) begin
            reset_pending <= 1'b0;
        end else if (!rst_n) begin
            reset_pending <= 1'b1;
        end
    end

    always_comb begin
        case (state)
            RUN: begin
                step = (far_same & (~rst_n | reset_pending)) | far_ahead;
            end
            STOP: begin
                step = far_same | far_ahead;
            end
            ZERO: begin
                step = (far_same | far_ahead) & rst_n;
            end
            READY: begin
                step = far_same | far_ahead;
            end
            default: begin
                step = 1'b0;
            end
        endcase

        // Phases two apart are seen only after a power-up without both
        // resets. The leader then steps once, which restores the rule above.
        if (LEADER && far_apart) begin
            step = 1'b1;
        end

        if (hold) begin
            state_next = ZERO;
        end else begin
            state_next = step ? next_phase(state) : state;
        end
    end

    always_ff @(posedge clk) begin
        state <= state_next;
    end

    // The pointer is zeroed on entry to ZERO, a cycle or more before READY is
    // shown, so the far side sees the zero pointer no later than READY. It is
    // held at zero through READY, where a power-up state may start.
    assign clear   = state_next[1];
    assign running = (state == RUN) & rst_n & ~reset_pending;

endmodule
