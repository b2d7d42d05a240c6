// =============================================================================
// tb_credit_source.sv : queue manager model on the credit port
// =============================================================================

`timescale 1ns/1ps

module tb_credit_source (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        crd_ready,
    output logic        crd_valid,
    output logic [5:0]  crd_queue,
    output logic [33:0] crd_page
);

    import tb_bench_pkg::*;

    bit     taken;
    int     idle_cycles;
    longint reset_cycles;

    initial begin
        crd_valid    = 1'b0;
        crd_queue    = '0;
        crd_page     = '0;
        taken        = 0;
        idle_cycles  = 0;
        reset_cycles = 0;
    end

    // -------------------------------------------------------------------------
    // Transfers and the reset rule
    // -------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (book != null) begin
            if (core_rst_n !== 1'b1) begin
                reset_cycles++;
                if (reset_cycles > 2 && crd_ready !== 1'b0)
                    tb_fail("crd_ready is not low while core_rst_n is low");
            end else begin
                if ($isunknown(crd_ready))
                    tb_fail("crd_ready is unknown after reset");
                if (crd_valid && crd_ready === 1'b1) begin
                    book.accept(crd_queue, crd_page);
                    taken = 1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Next credit
    // -------------------------------------------------------------------------

    always @(negedge core_clk) begin
        if (book != null) begin
            if (taken) begin
                taken = 0;
                void'(book.plan_queue.pop_front());
                void'(book.plan_page.pop_front());
                void'(book.plan_gap.pop_front());
                idle_cycles = 0;
                crd_valid <= 1'b0;
            end
            if (book.plan_queue.size() > 0 && idle_cycles >= book.plan_gap[0]
                    && !book.queue_locked[book.plan_queue[0]]) begin
                crd_valid <= 1'b1;
                crd_queue <= book.plan_queue[0];
                crd_page  <= book.plan_page[0];
            end else begin
                crd_valid <= 1'b0;
                idle_cycles++;
            end
        end
    end

endmodule
