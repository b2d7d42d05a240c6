// =============================================================================
// chan_cmd_issue.sv : command issue and forwarded command clock
// =============================================================================

module chan_cmd_issue
    import chan_ecc_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Views of the other domains
    input  logic        core_active,
    input  logic [1:0]  rd_ready,
    input  logic [1:0]  refresh_busy,
    input  logic [7:0]  credit_gray0,
    input  logic [7:0]  credit_gray1,

    // Request queues, one per PC
    input  logic [1:0]  queue_valid,
    input  logic [47:0] queue_head0,
    input  logic [47:0] queue_head1,
    output logic [1:0]  queue_pop,

    // Issued counts, to the rd side of each lane
    output logic [7:0]  issued_gray0,
    output logic [7:0]  issued_gray1,

    // Command link
    output logic [65:0] cmd_link,
    output logic        cmd_clk
);

    // -------------------------------------------------------------------------
    // Synchronizers
    // -------------------------------------------------------------------------

    logic [1:0][7:0] credit_sync;
    logic [1:0]      refresh_sync;

    dqe_sync #(.WIDTH(8)) u_credit_sync0 (
        .clk (clk),
        .d   (credit_gray0),
        .q   (credit_sync[0])
    );

    dqe_sync #(.WIDTH(8)) u_credit_sync1 (
        .clk (clk),
        .d   (credit_gray1),
        .q   (credit_sync[1])
    );

    dqe_sync #(.WIDTH(1)) u_refresh_sync0 (
        .clk (clk),
        .d   (refresh_busy[0]),
        .q   (refresh_sync[0])
    );

    dqe_sync #(.WIDTH(1)) u_refresh_sync1 (
        .clk (clk),
        .d   (refresh_busy[1]),
        .q   (refresh_sync[1])
    );

    // -------------------------------------------------------------------------
    // Issued counts
    // -------------------------------------------------------------------------

    logic [1:0][7:0] issued_binary;
    logic [1:0][7:0] issued_binary_next;
    logic [1:0][7:0] issued_gray;

    assign issued_gray0 = issued_gray[0];
    assign issued_gray1 = issued_gray[1];

    // -------------------------------------------------------------------------
    // Choice of PC
    // -------------------------------------------------------------------------

    // Credits received minus commands issued is nonzero exactly when the two
    // counts differ, because fewer than 256 credits are ever held out.
    logic [1:0] credit_available;
    logic [1:0] eligible;
    logic       last_pc;
    logic       chosen_pc;
    logic       issue;

    always_comb begin
        for (int pc = 0; pc < 2; pc++) begin
            credit_available[pc] = rd_ready[pc] & (credit_sync[pc] != issued_gray[pc]);
            eligible[pc]         = queue_valid[pc] & credit_available[pc] & ~refresh_sync[pc] & core_active;
        end
    end

    assign chosen_pc = eligible[1] & (~eligible[0] | ~last_pc);
    assign issue     = |eligible;
    assign queue_pop = {issue & chosen_pc, issue & ~chosen_pc};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_pc <= 1'b0;
        end else if (issue) begin
            last_pc <= chosen_pc;
        end
    end

    always_comb begin
        for (int pc = 0; pc < 2; pc++) begin
            issued_binary_next[pc] = issued_binary[pc] + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int pc = 0; pc < 2; pc++) begin
            if (!rst_n) begin
                issued_binary[pc] <= '0;
                issued_gray[pc]   <= '0;
            end else if (queue_pop[pc]) begin
                issued_binary[pc] <= issued_binary_next[pc];
                issued_gray[pc]   <= issued_binary_next[pc] ^ (issued_binary_next[pc] >> 1);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Command register
    // -------------------------------------------------------------------------

    // Each PC's command and check bits are formed before the choice, so that
    // the check-bit tree runs beside the eligibility logic.
    logic [1:0][57:0] payload;
    logic [1:0][7:0]  check;

    assign payload[0] = {1'b1, 1'b0, queue_head0, issued_binary[0]};
    assign payload[1] = {1'b1, 1'b1, queue_head1, issued_binary[1]};
    assign check[0]   = ecc_encode({6'b0, payload[0]});
    assign check[1]   = ecc_encode({6'b0, payload[1]});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_link <= '0;
        end else if (issue) begin
            cmd_link <= {payload[chosen_pc], check[chosen_pc]};
        end else begin
            cmd_link <= '0;
        end
    end

    // -------------------------------------------------------------------------
    // Forwarded clock
    // -------------------------------------------------------------------------

    dqe_clock_forward u_cmd_clock (
        .clk         (clk),
        .enable      (rst_n),
        .test_enable (scan_en),
        .clk_out     (cmd_clk)
    );

endmodule
