// =============================================================================
// chan_req_queue_tb.sv : request queue unit test at depths 12 and 16
// =============================================================================

module chan_req_queue_tb;

    timeunit 1ps;
    timeprecision 1ps;

    int passed = 0;
    int failed = 0;
    int finished = 0;

    function automatic void check(input bit condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", name, $time);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    // The clocks stop at the end, and the simulation ends when no event is
    // left, so that the result is the last line printed.
    logic core_clk = 1'b0;
    logic phy_clk  = 1'b0;
    bit   clocks_on = 1'b1;

    always begin
        #470;
        core_clk = ~core_clk & clocks_on;
        wait (clocks_on);
    end

    always begin
        #625;
        phy_clk = ~phy_clk & clocks_on;
        wait (clocks_on);
    end

    // -------------------------------------------------------------------------
    // One queue per depth
    // -------------------------------------------------------------------------

    for (genvar g = 0; g < 2; g++) begin : g_depth

        localparam int DEPTH = (g == 0) ? 12 : 16;

        logic        wr_rst_n = 1'b0;
        logic        rd_rst_n = 1'b0;
        logic        push = 1'b0;
        logic [47:0] push_entry = '0;
        logic        room_one;
        logic        room_two;
        logic        wr_running;
        logic        pop = 1'b0;
        logic        head_valid;
        logic [47:0] head_entry;
        logic        rd_running;

        chan_req_queue #(
            .DEPTH (DEPTH),
            .WIDTH (48)
        ) u_dut (
            .wr_clk     (core_clk),
            .wr_rst_n   (wr_rst_n),
            .scan_en    (1'b0),
            .push       (push),
            .push_entry (push_entry),
            .room_one   (room_one),
            .room_two   (room_two),
            .wr_running (wr_running),
            .rd_clk     (phy_clk),
            .rd_rst_n   (rd_rst_n),
            .pop        (pop),
            .head_valid (head_valid),
            .head_entry (head_entry)
        );

        assign rd_running = u_dut.rd_running;

        // ---------------------------------------------------------------------
        // Stimulus
        // ---------------------------------------------------------------------

        int          push_percent = 0;
        int          pop_percent = 0;
        int unsigned next_seq = 0;
        int unsigned expected_seq = 0;
        int unsigned flush_seq = 0;
        int          accepted = 0;
        int          popped = 0;
        int          order_errors = 0;
        int          stale_errors = 0;
        int          room_errors = 0;
        int          fresh_pops = 0;
        bit          fill_phase = 1'b0;
        bit          reset_epoch = 1'b0;
        bit          saw_wr_stop = 1'b0;
        bit          saw_rd_stop = 1'b0;
        bit          wr_was_stopped = 1'b0;
        int          first_push_gap = -1;
        int          wr_run_cycles = 0;
        int          reset_run_errors = 0;
        bit          saw_wr_clear = 1'b0;
        bit          saw_rd_clear = 1'b0;

        // Entries carry the depth and a sequence number. A push is offered
        // only with room, as the channel's request port does.
        always @(negedge core_clk) begin
            push       <= room_one & ($urandom_range(99) < push_percent);
            push_entry <= {8'(DEPTH), 8'h5a, next_seq};
        end

        always @(negedge phy_clk) begin
            pop <= head_valid & ($urandom_range(99) < pop_percent);
        end

        // ---------------------------------------------------------------------
        // Write-side monitor
        // ---------------------------------------------------------------------

        // Entries accepted before the write side last zeroed its pointer are
        // flushed and must never come out afterwards.
        always @(posedge core_clk) begin
            if (reset_epoch && !wr_running) begin
                saw_wr_stop = 1'b1;
            end
            if (u_dut.wr_clear) begin
                flush_seq    = next_seq;
                saw_wr_clear = 1'b1;
            end
            if (!wr_rst_n && wr_running) begin
                reset_run_errors++;
            end
            if (fill_phase && wr_running) begin
                if (room_one != (accepted < DEPTH) || room_two != (accepted < DEPTH - 1)) begin
                    room_errors++;
                end
            end
            if (push && wr_running && room_one) begin
                if (wr_was_stopped) begin
                    first_push_gap = wr_run_cycles;
                    wr_was_stopped = 1'b0;
                end
                accepted++;
                next_seq++;
            end
            if (wr_running) begin
                wr_run_cycles++;
            end else begin
                wr_run_cycles  = 0;
                wr_was_stopped = 1'b1;
            end
        end

        // ---------------------------------------------------------------------
        // Read-side monitor
        // ---------------------------------------------------------------------

        // A gap in the sequence is allowed only across a flush, and the entry
        // after it must be the first one accepted after that flush.
        always @(posedge phy_clk) begin
            if (reset_epoch && !rd_running) begin
                saw_rd_stop = 1'b1;
            end
            if (!rd_rst_n && rd_running) begin
                reset_run_errors++;
            end
            if (u_dut.rd_clear) begin
                saw_rd_clear = 1'b1;
            end
            if (pop && head_valid) begin
                popped++;
                if (head_entry[47:32] != {8'(DEPTH), 8'h5a}) begin
                    order_errors++;
                end
                if (head_entry[31:0] < flush_seq) begin
                    stale_errors++;
                end else if (head_entry[31:0] != expected_seq) begin
                    if (head_entry[31:0] != flush_seq || expected_seq > flush_seq) begin
                        order_errors++;
                    end
                end
                if (reset_epoch && saw_rd_stop) begin
                    fresh_pops++;
                end
                expected_seq = head_entry[31:0] + 1;
            end
        end

        // ---------------------------------------------------------------------
        // Sequence
        // ---------------------------------------------------------------------

        task automatic core_cycles(input int count);
            repeat (count) @(posedge core_clk);
        endtask

        task automatic phy_cycles(input int count);
            repeat (count) @(posedge phy_clk);
        endtask

        task automatic wait_running(input string name);
            int guard;
            guard = 0;
            while (!(wr_running && rd_running) && guard < 200) begin
                @(posedge core_clk);
                guard++;
            end
            check(wr_running && rd_running, $sformatf("depth %0d %s: both sides restart", DEPTH, name));
        endtask

        // Stops pushing, lets the read side empty the queue and checks that
        // every accepted entry came out once and in order
        task automatic drain(input string name);
            push_percent = 0;
            pop_percent  = 100;
            core_cycles(DEPTH * 4 + 40);
            check(!head_valid, $sformatf("depth %0d %s: empty after drain", DEPTH, name));
            check(expected_seq == next_seq || (expected_seq <= flush_seq && flush_seq == next_seq),
                  $sformatf("depth %0d %s: no entry lost", DEPTH, name));
            check(order_errors == 0, $sformatf("depth %0d %s: order, no duplicate", DEPTH, name));
            check(stale_errors == 0, $sformatf("depth %0d %s: no stale entry after restart", DEPTH, name));
            check(room_one && room_two, $sformatf("depth %0d %s: room after drain", DEPTH, name));
            check(reset_run_errors == 0, $sformatf("depth %0d %s: no side runs in its own reset", DEPTH, name));
            order_errors = 0;
            stale_errors = 0;
            reset_run_errors = 0;
        endtask

        task automatic traffic(input int cycles, input int push_rate, input int pop_rate);
            push_percent = push_rate;
            pop_percent  = pop_rate;
            core_cycles(cycles);
        endtask

        task automatic pulse_reset(input bit write_side, input int hold);
            if (write_side) begin
                @(negedge core_clk);
                wr_rst_n = 1'b0;
                core_cycles(hold);
                if (hold > 20) begin
                    check(!rd_running, $sformatf("depth %0d: read side held while the write side is reset", DEPTH));
                end
                @(negedge core_clk);
                wr_rst_n = 1'b1;
            end else begin
                @(negedge phy_clk);
                rd_rst_n = 1'b0;
                phy_cycles(hold);
                if (hold > 20) begin
                    check(!wr_running, $sformatf("depth %0d: write side held while the read side is reset", DEPTH));
                end
                @(negedge phy_clk);
                rd_rst_n = 1'b1;
            end
        endtask

        // A second reset, on either side, lands a given number of cycles
        // after the first is released, while the handshake is still going
        task automatic side_reset(input bit write_side, input int hold, input int second, input string name);
            // Fill some entries first, so that the reset meets a busy queue
            traffic(60, 90, 30);
            check(head_valid, $sformatf("depth %0d %s: queue busy at reset", DEPTH, name));
            reset_epoch     = 1'b1;
            saw_wr_stop     = 1'b0;
            saw_rd_stop     = 1'b0;
            saw_wr_clear    = 1'b0;
            saw_rd_clear    = 1'b0;
            fresh_pops      = 0;
            push_percent    = 100;
            pop_percent     = 100;
            pulse_reset(write_side, hold);
            if (second >= 0) begin
                core_cycles(second);
                pulse_reset(~write_side ^ (second % 3 == 0), 1 + second % 4);
            end
            wait_running(name);
            check(saw_wr_stop && saw_rd_stop, $sformatf("depth %0d %s: both sides stopped", DEPTH, name));
            check(saw_wr_clear && saw_rd_clear, $sformatf("depth %0d %s: both pointers zeroed", DEPTH, name));
            core_cycles(4);
            check(first_push_gap == 0, $sformatf("depth %0d %s: push taken in first running cycle", DEPTH, name));
            traffic(200, 60, 50);
            drain(name);
            check(fresh_pops > 0, $sformatf("depth %0d %s: entries after restart seen", DEPTH, name));
            reset_epoch = 1'b0;
        endtask

        initial begin
            // Power-on: both sides in reset
            core_cycles(10);
            @(negedge core_clk);
            wr_rst_n = 1'b1;
            @(negedge phy_clk);
            rd_rst_n = 1'b1;
            wait_running("power-on");
            check(!head_valid && room_one && room_two, $sformatf("depth %0d power-on: empty", DEPTH));

            // Random traffic, pointers wrap many times
            traffic(3000, 60, 55);
            drain("random traffic");
            traffic(1500, 30, 90);
            drain("light traffic");

            // Full and empty
            fill_phase = 1'b1;
            accepted   = 0;
            traffic(DEPTH * 3 + 20, 100, 0);
            fill_phase = 1'b0;
            check(accepted == DEPTH, $sformatf("depth %0d full: exactly DEPTH entries taken", DEPTH));
            check(room_errors == 0, $sformatf("depth %0d full: room flags follow the count", DEPTH));
            check(!room_one && !room_two, $sformatf("depth %0d full: no room when full", DEPTH));
            popped = 0;
            drain("full");
            check(popped == DEPTH, $sformatf("depth %0d empty: exactly DEPTH entries out", DEPTH));

            // Reset of either side alone, in mid-traffic
            for (int trial = 0; trial < 12; trial++) begin
                side_reset(1'b1, 1 + trial % 5, -1, $sformatf("write-side reset %0d", trial));
                side_reset(1'b0, 1 + trial % 5, -1, $sformatf("read-side reset %0d", trial));
            end
            side_reset(1'b1, 60, -1, "long write-side reset");
            side_reset(1'b0, 60, -1, "long read-side reset");

            // A reset in each cycle of the other's handshake
            for (int second = 0; second < 16; second++) begin
                side_reset(second % 2 == 0, 2, second, $sformatf("reset during restart %0d", second));
            end

            // A one-cycle reset on the side that has just entered RUN while
            // the far side is still in READY must still flush the queue
            for (int trial = 0; trial < 4; trial++) begin
                automatic bit write_side = (trial % 2 == 0);
                automatic int guard = 0;
                traffic(60, 90, 30);
                reset_epoch  = 1'b1;
                push_percent = 100;
                pop_percent  = 100;
                pulse_reset(write_side, 30);
                saw_wr_clear = 1'b0;
                saw_rd_clear = 1'b0;
                // Reset sources assert asynchronously, so the window is
                // searched in steps much shorter than a clock period
                while (!(write_side ? (u_dut.wr_state == 2'b00 && u_dut.rd_state == 2'b10)
                                    : (u_dut.rd_state == 2'b00 && u_dut.wr_state == 2'b10)) && guard < 20000) begin
                    #50;
                    guard++;
                end
                if (write_side) begin
                    wr_rst_n = 1'b0;
                    @(posedge core_clk);
                    @(negedge core_clk);
                    wr_rst_n = 1'b1;
                end else begin
                    rd_rst_n = 1'b0;
                    @(posedge phy_clk);
                    @(negedge phy_clk);
                    rd_rst_n = 1'b1;
                end
                check(guard < 20000, $sformatf("depth %0d reset at restart %0d: window reached", DEPTH, trial));
                wait_running("reset at restart");
                check(saw_wr_clear && saw_rd_clear, $sformatf("depth %0d reset at restart %0d: both pointers zeroed", DEPTH, trial));
                traffic(200, 60, 50);
                drain($sformatf("reset at restart %0d", trial));
                reset_epoch = 1'b0;
            end

            // Both sides at once
            traffic(60, 90, 30);
            reset_epoch     = 1'b1;
            saw_wr_stop     = 1'b0;
            saw_rd_stop     = 1'b0;
            fresh_pops      = 0;
            push_percent    = 100;
            wr_rst_n = 1'b0;
            rd_rst_n = 1'b0;
            core_cycles(8);
            @(negedge core_clk);
            wr_rst_n = 1'b1;
            @(negedge phy_clk);
            rd_rst_n = 1'b1;
            wait_running("both-side reset");
            traffic(200, 60, 50);
            drain("both-side reset");
            check(fresh_pops > 0, $sformatf("depth %0d both-side reset: entries after restart seen", DEPTH));
            reset_epoch = 1'b0;

            finished++;
        end

    end

    // -------------------------------------------------------------------------
    // End of test
    // -------------------------------------------------------------------------

    initial begin
        fork
            wait (finished == 2);
            #50ms;
        join_any
        disable fork;
        check(finished == 2, "both depths finished before the watchdog");
        clocks_on = 1'b0;
        $display("%0d passed, %0d failed", passed, failed);
    end

endmodule
