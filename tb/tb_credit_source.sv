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

    bit      taken;
    int      idle_cycles;
    longint  reset_cycles;
    bit      first_rise;
    bit      ready_held;
    realtime ready_rise;
    int      taken_since_rise;
    bit      reset_fell;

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

    // A core reset pulse can fall between two edges, so that no edge sees it
    always @(negedge core_rst_n)
        reset_fell = 1;

    always @(posedge core_clk) begin
        if (book != null) begin
            if (core_rst_n !== 1'b1) begin
                reset_cycles++;
                if (reset_cycles > 2 && crd_ready !== 1'b0)
                    tb_fail("crd_ready is not low while core_rst_n is low");
                first_rise = 1;
                ready_held = 0;
            end else begin
                if ($isunknown(crd_ready))
                    tb_fail("crd_ready is unknown after reset");
                check_ready_held();
                if (crd_valid && crd_ready === 1'b1) begin
                    book.accept(crd_queue, crd_page);
                    if (reset_fell)
                        book.mark_pulse_credit();
                    taken = 1;
                end
            end
        end
        reset_fell = 0;
    end

    // -------------------------------------------------------------------------
    // Ready after a core reset
    // -------------------------------------------------------------------------

    // After a core reset, crd_ready rises only once every partition has
    // drained, which needs every command issued before the reset answered.
    // The credit FIFO is then empty, so crd_ready may fall again only once
    // the FIFO can be full, or for a channel reset that falls after the rise
    // or just before it, within the time that the partition takes to lower
    // stat_ready.
    localparam int  FIFO_FILL    = 7;
    localparam real RESET_NOTICE = 8.0;

    function automatic void check_ready_held();
        if (crd_ready === 1'b1) begin
            if (first_rise && !ready_held) begin
                ready_held       = 1;
                ready_rise       = $realtime;
                taken_since_rise = 0;
                if (!book.lanes_idle())
                    tb_fail("crd_ready rose after a core reset while a command issued before it was still unanswered");
            end
            if (ready_held && crd_valid)
                taken_since_rise++;
        end else if (ready_held) begin
            if (taken_since_rise < FIFO_FILL && book.last_channel_reset() < ready_rise - RESET_NOTICE)
                tb_fail($sformatf("crd_ready fell %0.1f ns after its first rise since the core reset, with %0d credits taken and no channel reset since %0.1f ns",
                                  $realtime - ready_rise, taken_since_rise, book.last_channel_reset()));
            ready_held = 0;
            first_rise = 0;
        end
    endfunction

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
