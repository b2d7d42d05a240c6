// =============================================================================
// tb_egress_sink.sv : egress receiver and page scoreboard
// =============================================================================

`timescale 1ns/1ps

module tb_egress_sink (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         egr_valid,
    input  logic [255:0] egr_data,
    input  logic [5:0]   egr_queue,
    input  logic         egr_start,
    input  logic         egr_end,
    input  logic         egr_error,
    output logic         egr_ready
);

    import tb_bench_pkg::*;

    int       ready_run;

    logic         held_valid;
    logic [255:0] held_data;
    logic [5:0]   held_queue;
    logic         held_start;
    logic         held_end;
    logic         held_error;
    bit           reset_fell;

    initial begin
        egr_ready     = 1'b0;
        ready_run     = 0;
        held_valid    = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Ready patterns
    // -------------------------------------------------------------------------

    always @(negedge core_clk) begin
        if (book == null || book.egress_hold)
            egr_ready <= 1'b0;
        else
            case (book.ready_mode)
                READY_RANDOM: egr_ready <= book.sink_random.chance(book.ready_permille);
                READY_TOGGLE: egr_ready <= !egr_ready;
                READY_BURSTS: begin
                    if (ready_run == 0) begin
                        ready_run = book.sink_random.range(1, 12);
                        egr_ready <= !egr_ready;
                    end
                    ready_run--;
                end
                default: egr_ready <= 1'b1;
            endcase
    end

    // -------------------------------------------------------------------------
    // Beat checks
    // -------------------------------------------------------------------------

    // The edge after a core reset pulse that no edge saw is taken as a reset
    // edge, since the pages on egress were dropped
    always @(negedge core_rst_n)
        reset_fell = 1;

    always @(posedge core_clk) begin
        if (book != null) begin
            book.core_cycle++;
            if (core_rst_n !== 1'b1 || reset_fell) begin
                book.egress_reset();
                held_valid = 1'b0;
            end else begin
                check_hold();
                if ($isunknown(egr_valid))
                    tb_fail("egr_valid is unknown after reset");
                else if (egr_valid && !book.streaming && book.pages.size() == 0)
                    tb_fail("egr_valid with no page outstanding");
                if (egr_valid === 1'b1 && egr_ready)
                    book.egress_take(egr_data, egr_queue, egr_start, egr_end, egr_error);
                held_valid = egr_valid && !egr_ready;
                if (held_valid)
                    book.stall_cycles++;
                held_data  = egr_data;
                held_queue = egr_queue;
                held_start = egr_start;
                held_end   = egr_end;
                held_error = egr_error;
            end
        end
        reset_fell = 0;
    end

    function automatic void check_hold();
        if (held_valid && (egr_valid !== 1'b1 || egr_data !== held_data || egr_queue !== held_queue
                           || egr_start !== held_start || egr_end !== held_end))
            tb_fail("egress outputs changed while egr_valid was high and egr_ready low");
        else if (held_valid && egr_error !== held_error)
            tb_fail($sformatf("egr_error changed from %b to %b while egr_valid was high and egr_ready low",
                              held_error, egr_error));
    endfunction

endmodule
