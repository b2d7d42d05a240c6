// =============================================================================
// chan_handshake.sv : one side of a crossing's reset handshake
// =============================================================================

module chan_handshake #(
    // Set on exactly one side of a crossing
    parameter bit LEADER = 1'b0
) (
    input  logic       clk,
    input  logic       rst_n,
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

    logic       far_same;
    logic       far_ahead;
    logic       far_apart;
    logic       reset_pending;
    logic       step;
    logic [1:0] state_next;

    assign far_same  = (far_state == state);
    assign far_ahead = (far_state == next_phase(state));
    assign far_apart = (far_state == ~state);

    // A reset in RUN or READY is kept until the side reaches STOP, since it
    // may not leave RUN while the far side is still in READY. A short reset
    // is therefore never lost, also one that comes while READY is shown.
    always_ff @(posedge clk) begin
        if (state == STOP || state == ZERO) begin
            reset_pending <= 1'b0;
        end else if (!rst_n) begin
            reset_pending <= 1'b1;
        end
    end

    // Phase steps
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

        // Phases two apart are seen only after power-up from an unknown
        // state. The leader then steps once, which restores the rule above.
        if (LEADER && far_apart) begin
            step = 1'b1;
        end

        // An unknown state, in simulation, is taken as STOP
        case (state)
            RUN, STOP, ZERO, READY: begin
                state_next = step ? next_phase(state) : state;
            end
            default: begin
                state_next = STOP;
            end
        endcase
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
