// =============================================================================
// dqe_credit_intake.sv : credit input register and credit FIFO
// =============================================================================

module dqe_credit_intake (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pin_rst_n,
    input  logic        scan_en,

    // Credit port
    input  logic        crd_valid,
    input  logic [5:0]  crd_queue,
    input  logic [33:0] crd_page,
    output logic        crd_ready,

    // Every partition takes requests
    input  logic        channels_ready,

    // To the scheduler
    output logic        credit_valid,
    output logic [5:0]  credit_queue,
    output logic [33:0] credit_page,
    input  logic        credit_pop,

    output logic        accepted,
    output logic        empty
);

    localparam int DEPTH = 8;
    localparam int WIDTH = 6 + 34;

    // -------------------------------------------------------------------------
    // Input register
    // -------------------------------------------------------------------------

    logic             ready;
    logic             input_valid;
    logic [WIDTH-1:0] input_credit;

    // The reset pin gates the port directly, so that no credit is taken in
    // the cycle in which reset is asserted. Inside, the synchronized reset
    // clears that cycle's credit, which keeps the pin off every flop input.
    // It gates the port too, since it stays low at the edge after a pulse
    // that no edge sees, where its synchronous reset would drop the credit.
    assign crd_ready = ready & pin_rst_n & rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= crd_valid & ready;
        end
    end

    always_ff @(posedge clk) begin
        input_credit <= {crd_queue, crd_page};
    end

    assign accepted = input_valid;

    // -------------------------------------------------------------------------
    // Credit FIFO
    // -------------------------------------------------------------------------

    logic [DEPTH-1:0][WIDTH-1:0] fifo_entry;
    logic [2:0]                  fifo_write;
    logic [2:0]                  fifo_read;
    logic [3:0]                  fifo_count;
    logic [3:0]                  held_next;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry_credit;

        dqe_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (input_valid && fifo_write == 3'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_credit <= input_credit;
        end

        assign fifo_entry[entry] = entry_credit;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= '0;
            fifo_read  <= '0;
            fifo_count <= '0;
        end else begin
            if (input_valid) begin
                fifo_write <= fifo_write + 3'd1;
            end
            if (credit_pop) begin
                fifo_read <= fifo_read + 3'd1;
            end
            fifo_count <= fifo_count + 4'(input_valid) - 4'(credit_pop);
        end
    end

    assign credit_valid                = fifo_count != 4'd0;
    assign {credit_queue, credit_page} = fifo_entry[fifo_read];
    assign empty                       = credit_valid == 1'b0 && input_valid == 1'b0;

    // -------------------------------------------------------------------------
    // Ready
    // -------------------------------------------------------------------------

    // Credits held next cycle, in the FIFO and the input register. The input
    // register always drains into the FIFO, so ready stays low once the two
    // together could fill it.
    assign held_next = fifo_count
                     + 4'(input_valid)
                     + 4'(crd_valid & ready)
                     - 4'(credit_pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= held_next < 4'(DEPTH) && channels_ready;
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    // The reset pin is asynchronous, so it is checked outside the clock
    always_comb begin
        assert final (!(crd_valid && crd_ready && !pin_rst_n))
            else $error("credit accepted while core_rst_n is low");
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(input_valid && fifo_count == 4'(DEPTH) && !credit_pop))
                else $error("credit FIFO overflow");
            assert (!(credit_pop && !credit_valid))
                else $error("credit FIFO underflow");
        end
    end

endmodule
