// =============================================================================
// chan_drain_race_tb.sv : channel reset just after a core reset
// =============================================================================

`timescale 1ns/1ps

module chan_drain_race_tb;

    import tb_bench_pkg::memory_word;
    import tb_bench_pkg::secded_encode;

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0.3f ns", name, $realtime);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    localparam real CORE_PERIOD = 0.941;
    localparam real LINK_HALF   = 0.625;

    logic       core_clk  = 1'b0;
    logic       phy_clk   = 1'b0;
    logic [1:0] rd_clk    = '0;
    bit         clocks_on = 1'b1;

    // Each 800 MHz clock can be moved later by stretching one low phase,
    // which changes the phases between the domains from trial to trial
    real phy_stretch = 0.0;
    real rd_stretch [2] = '{0.0, 0.0};

    initial begin
        while (clocks_on) begin
            #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
        end
    end

    initial begin
        #0.137;
        while (clocks_on) begin
            #(LINK_HALF) phy_clk = 1'b1;
            #(LINK_HALF) phy_clk = 1'b0;
            if (phy_stretch > 0.0) begin
                #(phy_stretch);
                phy_stretch = 0.0;
            end
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_rd_clock
        initial begin
            #(0.411 + 0.482 * lane);
            while (clocks_on) begin
                #(LINK_HALF) rd_clk[lane] = 1'b1;
                #(LINK_HALF) rd_clk[lane] = 1'b0;
                if (rd_stretch[lane] > 0.0) begin
                    #(rd_stretch[lane]);
                    rd_stretch[lane] = 0.0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Partition
    // -------------------------------------------------------------------------

    logic             core_rst_n = 1'b0;
    logic             phy_rst_n  = 1'b0;
    logic             req_valid  = 1'b0;
    logic [4:0]       req_slot   = '0;
    logic [33:0]      req_page   = '0;
    logic [2:0]       req_frag [2] = '{3'd0, 3'd1};
    logic             req_ready;
    logic [65:0]      cmd_link;
    logic             cmd_clk;
    logic [1:0][63:0] lane_data;
    logic [1:0][7:0]  lane_ecc;
    logic [1:0]       lane_valid;
    logic [1:0]       lane_credit;
    logic [1:0][4:0]  lane_req_valid;
    logic [1:0][14:0] lane_req_bank;
    logic [1:0][4:0]  lane_req_half;
    logic [1:0][29:0] lane_req_id;
    logic [1:0]       grant_valid;
    logic [1:0][5:0]  grant_id;
    logic [1:0]       wr_valid;
    logic [1:0]       wr_drop;
    logic [1:0][7:0]  wr_addr;
    logic [1:0][63:0] wr_data;
    logic [1:0]       stat_drop;
    logic             stat_ready;

    dqe_channel u_dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .phy_clk          (phy_clk),
        .phy_rst_n        (phy_rst_n),
        .rd_clk0          (rd_clk[0]),
        .rd_clk1          (rd_clk[1]),
        .rl0_data         (lane_data[0]),
        .rl0_ecc          (lane_ecc[0]),
        .rl0_valid        (lane_valid[0]),
        .rl0_refresh_busy (1'b0),
        .rl0_credit       (lane_credit[0]),
        .rl1_data         (lane_data[1]),
        .rl1_ecc          (lane_ecc[1]),
        .rl1_valid        (lane_valid[1]),
        .rl1_refresh_busy (1'b0),
        .rl1_credit       (lane_credit[1]),
        .cmd_link         (cmd_link),
        .cmd_clk          (cmd_clk),
        .req_valid        (req_valid),
        .req_slot         (req_slot),
        .req_queue        (6'd12),
        .req_page         (req_page),
        .req_frag0        (req_frag[0]),
        .req_frag1        (req_frag[1]),
        .req_ready        (req_ready),
        .ret0_req_valid   (lane_req_valid[0]),
        .ret0_req_bank    (lane_req_bank[0]),
        .ret0_req_half    (lane_req_half[0]),
        .ret0_req_id      (lane_req_id[0]),
        .ret0_grant_valid (grant_valid[0]),
        .ret0_grant_id    (grant_id[0]),
        .ret0_wr_valid    (wr_valid[0]),
        .ret0_wr_drop     (wr_drop[0]),
        .ret0_wr_addr     (wr_addr[0]),
        .ret0_wr_data     (wr_data[0]),
        .ret1_req_valid   (lane_req_valid[1]),
        .ret1_req_bank    (lane_req_bank[1]),
        .ret1_req_half    (lane_req_half[1]),
        .ret1_req_id      (lane_req_id[1]),
        .ret1_grant_valid (grant_valid[1]),
        .ret1_grant_id    (grant_id[1]),
        .ret1_wr_valid    (wr_valid[1]),
        .ret1_wr_drop     (wr_drop[1]),
        .ret1_wr_addr     (wr_addr[1]),
        .ret1_wr_data     (wr_data[1]),
        .stat_sec         (),
        .stat_ded         (),
        .stat_ded_slot0   (),
        .stat_ded_slot1   (),
        .stat_drop        (stat_drop),
        .stat_ready       (stat_ready),
        .scan_en          (1'b0),
        .scan_in          ('0),
        .scan_out         ()
    );

    // -------------------------------------------------------------------------
    // Controller model
    // -------------------------------------------------------------------------

    // Commands are answered in order, sixteen words each, after a short
    // latency. The controller forgets its commands as soon as a channel reset
    // falls, even one shorter than an rd_clk cycle, and sends its first
    // credits 8 rd_clk cycles after the release.
    localparam int INITIAL_CREDITS = 8;

    logic [33:0] command_page  [2][$];
    int          command_frag  [2][$];
    realtime     command_due   [2][$];
    int          word_number   [2];
    int          credits_ready [2];
    int          edges_since_release [2];
    real         latency_low  = 2.0;
    real         latency_high = 20.0;

    always @(negedge cmd_clk) begin
        if (phy_rst_n === 1'b1 && cmd_link[65] === 1'b1) begin
            int lane;
            lane = int'(cmd_link[64]);
            command_page[lane].push_back(cmd_link[63:30]);
            command_frag[lane].push_back(int'(cmd_link[29:27]));
            command_due[lane].push_back($realtime + latency_low
                                        + (latency_high - latency_low) * real'($urandom_range(0, 1000)) / 1000.0);
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_controller
        initial begin
            lane_data[lane]   = '0;
            lane_ecc[lane]    = '0;
            lane_valid[lane]  = 1'b0;
            lane_credit[lane] = 1'b0;
        end

        always @(negedge phy_rst_n) begin
            command_page[lane].delete();
            command_frag[lane].delete();
            command_due[lane].delete();
            word_number[lane]         = 0;
            credits_ready[lane]       = 0;
            edges_since_release[lane] = 0;
        end

        always @(negedge rd_clk[lane]) begin
            if (phy_rst_n !== 1'b1) begin
                lane_valid[lane]  <= 1'b0;
                lane_credit[lane] <= 1'b0;
                lane_data[lane]   <= '0;
                lane_ecc[lane]    <= '0;
            end else begin
                logic [63:0] data;
                edges_since_release[lane]++;
                if (edges_since_release[lane] == 8)
                    credits_ready[lane] += INITIAL_CREDITS;
                lane_credit[lane] <= (credits_ready[lane] > 0);
                if (credits_ready[lane] > 0)
                    credits_ready[lane]--;

                if (command_due[lane].size() > 0 && (word_number[lane] > 0 || $realtime >= command_due[lane][0])) begin
                    data = memory_word(lane, command_page[lane][0], 16 * command_frag[lane][0] + word_number[lane]);
                    lane_data[lane]  <= data;
                    lane_ecc[lane]   <= secded_encode(data);
                    lane_valid[lane] <= 1'b1;
                    word_number[lane]++;
                    if (word_number[lane] == 16) begin
                        word_number[lane] = 0;
                        void'(command_page[lane].pop_front());
                        void'(command_frag[lane].pop_front());
                        void'(command_due[lane].pop_front());
                        credits_ready[lane]++;
                    end
                end else begin
                    lane_valid[lane] <= 1'b0;
                    lane_data[lane]  <= '0;
                    lane_ecc[lane]   <= '0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Crossbar stand-in
    // -------------------------------------------------------------------------

    // The oldest request of each lane is granted, skipping the entry granted
    // in the cycle before, which the lane may still show. The bank and half
    // of the grant follow it to the write register.
    logic [1:0][2:0] grant_bank;
    logic [1:0]      grant_half;
    logic [1:0][2:0] write_bank;
    logic [1:0]      write_half;

    always_ff @(posedge core_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            grant_valid[lane] <= 1'b0;
            for (int r = 4; r >= 0; r--) begin
                if (lane_req_valid[lane][r]
                        && !(grant_valid[lane] && lane_req_id[lane][6*r +: 6] == grant_id[lane])) begin
                    grant_valid[lane] <= 1'b1;
                    grant_id[lane]    <= lane_req_id[lane][6*r +: 6];
                    grant_bank[lane]  <= lane_req_bank[lane][3*r +: 3];
                    grant_half[lane]  <= lane_req_half[lane][r];
                end
            end
            write_bank[lane] <= grant_bank[lane];
            write_half[lane] <= grant_half[lane];
        end
    end

    // -------------------------------------------------------------------------
    // Scoreboard
    // -------------------------------------------------------------------------

    // Requests by slot. A request still open when a channel reset falls, or
    // taken within six core_clk edges after the fall, may be completed as
    // dropped. Every later one must be completed with its own words
    // (Yarrow-DQE Interface and Register Map, Section 6.3).
    bit          open_request [32];
    logic [33:0] open_page    [32];
    logic [2:0]  open_frag    [32][2];
    bit          may_drop     [32];
    int          taken_edge   [32];
    bit [15:0]   words_seen   [32][2];
    bit          any_dropped  [32][2];
    int          open_count = 0;
    int          edges_since_fall = 1000;
    int          late_taken;
    int          late_dropped;

    task automatic forget_requests();
        foreach (open_request[slot])
            open_request[slot] = 0;
        open_count = 0;
    endtask

    always @(negedge phy_rst_n) begin
        edges_since_fall = 0;
        foreach (open_request[slot])
            may_drop[slot] |= open_request[slot];
    end

    always @(negedge core_rst_n)
        forget_requests();

    always @(posedge core_clk) begin
        edges_since_fall++;

        if (req_valid && req_ready && core_rst_n) begin
            check(!open_request[req_slot], $sformatf("slot %0d taken while still open", req_slot));
            open_request[req_slot] = 1;
            open_page[req_slot]    = req_page;
            open_frag[req_slot]    = '{req_frag[0], req_frag[1]};
            may_drop[req_slot]     = (edges_since_fall <= 6);
            taken_edge[req_slot]   = edges_since_fall;
            words_seen[req_slot]   = '{16'h0, 16'h0};
            any_dropped[req_slot]  = '{1'b0, 1'b0};
            late_taken += !may_drop[req_slot];
            open_count++;
            req_slot <= req_slot + 5'd1;
            req_page <= {$urandom, $urandom};
            req_frag <= '{3'($urandom), 3'($urandom)};
        end

        for (int lane = 0; lane < 2; lane++) begin
            if (wr_valid[lane] && core_rst_n) begin
                int          slot;
                logic [2:0]  frag;
                int          word;
                logic [63:0] expected;

                slot = int'(wr_addr[lane][7:3]);
                frag = wr_addr[lane][2:0];
                word = int'(3'(write_bank[lane] - frag - 3'(slot))) + 8 * int'(write_half[lane]);

                if (!open_request[slot] || open_frag[slot][lane] != frag) begin
                    check(0, $sformatf("lane %0d wrote slot %0d fragment %0d, which no open request holds",
                                       lane, slot, frag));
                end else begin
                    check(!words_seen[slot][lane][word],
                          $sformatf("lane %0d wrote word %0d of slot %0d twice", lane, word, slot));
                    words_seen[slot][lane][word] = 1'b1;
                    if (wr_drop[lane]) begin
                        if (!any_dropped[slot][lane] && !may_drop[slot]) begin
                            late_dropped += !any_dropped[slot][1 - lane];
                            check(0, $sformatf("request taken at core_clk edge %0d after the channel reset fell was dropped on lane %0d",
                                               taken_edge[slot], lane));
                        end
                        any_dropped[slot][lane] = 1'b1;
                        check(wr_data[lane] == '0, $sformatf("dropped word of slot %0d is not zero", slot));
                    end else begin
                        expected = memory_word(lane, open_page[slot], 16 * int'(frag) + word);
                        check(wr_data[lane] == expected,
                              $sformatf("lane %0d slot %0d word %0d: %h, expected %h", lane, slot, word,
                                        wr_data[lane], expected));
                    end
                    if (words_seen[slot][0] == '1 && words_seen[slot][1] == '1) begin
                        open_request[slot] = 0;
                        open_count--;
                    end
                end
            end
        end
    end

    // Requests are offered whenever fewer than 12 are open, so that one is
    // waiting at any cycle in which req_ready rises
    bit offering = 1'b0;

    always @(negedge core_clk)
        req_valid <= offering && open_count < 12;

    // -------------------------------------------------------------------------
    // Race state
    // -------------------------------------------------------------------------

    // The state of the message model's counterexample: the rd end of a return
    // FIFO runs with the channel reset kept while it sees core_go high. The
    // sweep must reach it, or the test shows nothing.
    bit race_seen;
    int race_trials;

    always @(posedge rd_clk[0])
        if (u_dut.u_return0.wr_state == 2'b00 && u_dut.u_return0.u_wr_handshake.reset_pending && u_dut.core_go_rd0)
            race_seen = 1'b1;

    always @(posedge rd_clk[1])
        if (u_dut.u_return1.wr_state == 2'b00 && u_dut.u_return1.u_wr_handshake.reset_pending && u_dut.core_go_rd1)
            race_seen = 1'b1;

    // -------------------------------------------------------------------------
    // Steps
    // -------------------------------------------------------------------------

    task automatic core_cycles(input int count);
        repeat (count)
            @(posedge core_clk);
    endtask

    task automatic wait_ready(input string name);
        int guard = 0;
        while (req_ready !== 1'b1 && guard < 2000) begin
            @(posedge core_clk);
            guard++;
        end
        check(guard < 2000, $sformatf("%s: req_ready rises", name));
    endtask

    task automatic wait_idle(input string name);
        int guard = 0;
        while ((open_count > 0 || command_due[0].size() > 0 || command_due[1].size() > 0) && guard < 4000) begin
            @(posedge core_clk);
            guard++;
        end
        check(guard < 4000, $sformatf("%s: every open request completes", name));
    endtask

    function automatic real draw(input real low, input real high);
        return low + (high - low) * real'($urandom_range(0, 10000)) / 10000.0;
    endfunction

    // -------------------------------------------------------------------------
    // Sweep
    // -------------------------------------------------------------------------

    int unsigned seed = 1;
    int          trials = 400;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trials=%d", trials));
        void'($urandom(seed));

        #20;
        phy_rst_n = 1'b1;
        #3.3;
        core_rst_n = 1'b1;
        offering   = 1'b1;
        wait_ready("start-up");

        for (int trial = 0; trial < trials; trial++) begin
            string name;
            name = $sformatf("trial %0d", trial);

            // New phases between the domains, and traffic until the reset
            phy_stretch   = draw(0.0, 1.249);
            rd_stretch[0] = draw(0.0, 1.249);
            rd_stretch[1] = draw(0.0, 1.249);
            core_cycles($urandom_range(20, 60));

            race_seen = 1'b0;

            // A core reset that ends while the far ends of the crossings are
            // still on their way to READY, or after they wait there
            @(negedge core_clk);
            #(draw(0.0, CORE_PERIOD / 2.0));
            core_rst_n = 1'b0;
            core_cycles($urandom_range(6, 24));
            #(draw(0.0, CORE_PERIOD));
            core_rst_n = 1'b1;

            // A short channel reset just as the core side leaves reset
            #(draw(0.0, 6.0));
            phy_rst_n = 1'b0;
            #(draw(0.2, 2.0));
            phy_rst_n = 1'b1;

            wait_ready(name);
            core_cycles(60);
            offering = 1'b0;
            wait_idle(name);
            offering = 1'b1;
            race_trials += race_seen;
        end

        $display("%0d requests taken after the reset window, %0d of them dropped", late_taken, late_dropped);
        $display("FIGURE race_trials %0d", race_trials);
        check(race_trials > 0, "a return FIFO restarts with the channel reset kept under core_go in some trial");
        clocks_on = 1'b0;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2ms;
        check(0, "watchdog");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
