// =============================================================================
// chan_reset_ctrl.sv : reset synchronizers, drain and request readiness
// =============================================================================

module chan_reset_ctrl (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       phy_clk,
    input  logic       phy_rst_n,
    input  logic       rd_clk0,
    input  logic       rd_clk1,

    // Synchronized resets
    output logic       core_reset_n,
    output logic       phy_reset_n,
    output logic       command_reset_n,
    output logic       rd_reset_n0,
    output logic       rd_reset_n1,

    // rd domains
    input  logic       rd_ready0,
    input  logic       rd_ready1,
    input  logic       discard0,
    input  logic       discard1,
    output logic       core_go_rd0,
    output logic       core_go_rd1,

    // phy domain
    output logic       core_active_phy,
    output logic [1:0] rd_ready_phy,

    // core domain
    input  logic [3:0] crossing_running,
    input  logic [1:0] lane_idle,
    input  logic [1:0] tag_empty,
    input  logic [3:0] room_one,
    input  logic [3:0] room_two,
    input  logic       req_valid,
    output logic       req_ready,
    output logic       accept,
    output logic [1:0] drop_active,
    output logic [1:0] drop_enable,
    output logic       stat_ready
);

    // -------------------------------------------------------------------------
    // Reset synchronizers
    // -------------------------------------------------------------------------

    dqe_reset_sync #(.REGISTERED_OUTPUT(1'b1)) u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_reset_n)
    );

    dqe_reset_sync #(.REGISTERED_OUTPUT(1'b1)) u_phy_reset (
        .clk       (phy_clk),
        .rst_n_in  (phy_rst_n),
        .rst_n_out (phy_reset_n)
    );

    // Command issue stops at the first phy_clk edge after the fall, as its
    // second stage clears at once. A command sent one edge later could meet a
    // controller already out of a short reset, or of one that stopped
    // phy_clk, and its answer would never match the reset issued count.
    dqe_reset_sync u_command_reset (
        .clk       (phy_clk),
        .rst_n_in  (phy_rst_n),
        .rst_n_out (command_reset_n)
    );

    // Closes req_ready from the fall onwards, ahead of the registered stage
    logic core_gate_n;

    dqe_reset_sync u_core_gate (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_gate_n)
    );

    dqe_reset_sync #(.REGISTERED_OUTPUT(1'b1)) u_rd_reset0 (
        .clk       (rd_clk0),
        .rst_n_in  (phy_rst_n),
        .rst_n_out (rd_reset_n0)
    );

    dqe_reset_sync #(.REGISTERED_OUTPUT(1'b1)) u_rd_reset1 (
        .clk       (rd_clk1),
        .rst_n_in  (phy_rst_n),
        .rst_n_out (rd_reset_n1)
    );

    // -------------------------------------------------------------------------
    // rd domains
    // -------------------------------------------------------------------------

    logic core_go;

    dqe_sync #(.WIDTH(1)) u_core_go_sync0 (
        .clk (rd_clk0),
        .d   (core_go),
        .q   (core_go_rd0)
    );

    dqe_sync #(.WIDTH(1)) u_core_go_sync1 (
        .clk (rd_clk1),
        .d   (core_go),
        .q   (core_go_rd1)
    );

    // -------------------------------------------------------------------------
    // phy domain
    // -------------------------------------------------------------------------

    dqe_sync #(.WIDTH(1)) u_core_active_sync (
        .clk (phy_clk),
        .d   (core_reset_n),
        .q   (core_active_phy)
    );

    dqe_sync #(.WIDTH(1)) u_rd_ready_sync0 (
        .clk (phy_clk),
        .d   (rd_ready0),
        .q   (rd_ready_phy[0])
    );

    dqe_sync #(.WIDTH(1)) u_rd_ready_sync1 (
        .clk (phy_clk),
        .d   (rd_ready1),
        .q   (rd_ready_phy[1])
    );

    // -------------------------------------------------------------------------
    // Drain handshake
    // -------------------------------------------------------------------------

    // core_go and each lane's discard flag form a four-phase handshake.
    // core_go rises only after both lanes show discard, so a drained flag
    // left over from before a reset is never taken as the answer.
    logic [1:0] discard_core;
    logic       channel_running;
    logic       drained;

    dqe_sync #(.WIDTH(1)) u_discard_sync0 (
        .clk (core_clk),
        .d   (discard0),
        .q   (discard_core[0])
    );

    dqe_sync #(.WIDTH(1)) u_discard_sync1 (
        .clk (core_clk),
        .d   (discard1),
        .q   (discard_core[1])
    );

    assign channel_running = &crossing_running;
    assign drained         = core_go & ~(|discard_core);

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            core_go <= 1'b0;
        end else if (!channel_running) begin
            core_go <= 1'b0;
        end else if (&discard_core) begin
            core_go <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // Drop after a channel reset
    // -------------------------------------------------------------------------

    // A crossing stops while the core is out of reset only for a channel
    // reset.
    always_ff @(posedge core_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (!core_reset_n) begin
                drop_active[lane] <= 1'b1;
            end else if (!channel_running) begin
                drop_active[lane] <= 1'b1;
            end else if (tag_empty[lane]) begin
                drop_active[lane] <= 1'b0;
            end
        end
    end

    assign drop_enable = drop_active & lane_idle;

    // -------------------------------------------------------------------------
    // Request port
    // -------------------------------------------------------------------------

    // Room for one more after this cycle's transfer
    logic       ready;
    logic       room_after;
    logic       ready_next;

    // The queues and tag FIFOs write from registered values alone, so that a
    // pointer and its entry see one value at an edge. At the first edges of
    // a core reset they can take a request that the closed port does not
    // hand over, and the reset flushes it.
    assign accept     = req_valid & ready & core_reset_n;
    assign room_after = &(room_two | (room_one & {4{~accept}}));
    assign ready_next = drained & channel_running & ~(|drop_active) & room_after;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            ready      <= 1'b0;
            stat_ready <= 1'b0;
        end else begin
            ready      <= ready_next;
            stat_ready <= drained & channel_running & ~(|drop_active);
        end
    end

    // The register resets synchronously from the registered stage, so it
    // still shows its old value at the first two edges of a core reset, and
    // at the edges after a pulse that no edge sees. The pin, the gate's
    // synchronizer and the registered stage close it for those edges.
    assign req_ready = ready & core_rst_n & core_gate_n & core_reset_n;

endmodule
