// =============================================================================
// chan_reset_edges_tb.sv : link edges around core and channel resets
// =============================================================================

// Reset edges fall a quarter picosecond off the clock grid, so that no reset
// edge meets a clock edge and every edge count is exact.
`timescale 1ns/10fs

module chan_reset_edges_tb;

    import chan_ecc_pkg::ecc_encode;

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

    // Each 800 MHz clock is moved later in every trial by stretching one low
    // phase by whole picoseconds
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

    // Whole picoseconds plus a quarter, from a clock edge
    function automatic real off_grid(input int picoseconds);
        return (real'(picoseconds) + 0.25) / 1000.0;
    endfunction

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
        .req_queue        (6'd21),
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
        .stat_drop        (),
        .stat_ready       (stat_ready),
        .scan_en          (1'b0),
        .scan_in          ('0),
        .scan_out         ()
    );

    // -------------------------------------------------------------------------
    // Edge counts
    // -------------------------------------------------------------------------

    // Every count is read against its value at a reset edge. The link is
    // looked at 100 ps into the high phase, where cmd_clk is high exactly
    // when the gate let this phy_clk edge through.
    int  phy_edges;
    int  rd_edges [2];
    int  phy_at_core_fall;
    int  phy_at_fall;
    int  phy_at_rise;
    int  rd_at_fall [2];
    int  rd_at_rise [2];
    bit  core_window;
    bit  channel_window;
    int  command_last;
    bit  command_at_first;
    int  pulse_last_in_reset;
    int  pulse_first_after_rise;
    bit  command_in_reset;
    bit  burst_seen;

    always @(posedge phy_clk) begin
        int edge_index;
        bit in_reset;
        phy_edges++;
        edge_index = phy_edges;
        in_reset   = (phy_rst_n === 1'b0);
        #0.1;

        if (cmd_link[65] === 1'b1)
            burst_seen = 1'b1;

        if (core_window && cmd_link[65] === 1'b1 && edge_index > phy_at_core_fall) begin
            command_last = edge_index - phy_at_core_fall;
            if (command_last == 1)
                command_at_first = 1'b1;
        end

        if (channel_window && cmd_clk === 1'b1 && edge_index > phy_at_fall) begin
            if (in_reset) begin
                pulse_last_in_reset = edge_index - phy_at_fall;
                if (cmd_link[65] === 1'b1)
                    command_in_reset = 1'b1;
            end else if (pulse_first_after_rise == 0 && edge_index > phy_at_rise) begin
                pulse_first_after_rise = edge_index - phy_at_rise;
            end
        end
    end

    always @(posedge rd_clk[0])
        rd_edges[0]++;

    always @(posedge rd_clk[1])
        rd_edges[1]++;

    // -------------------------------------------------------------------------
    // Controller model
    // -------------------------------------------------------------------------

    // Never zero, so that a dropped word can be told from data
    function automatic logic [63:0] memory_word(input int pc, input logic [33:0] page, input int word);
        return {1'b1, 1'(pc), 4'(word), 24'(page * 34'd40503 + 34'(word)), page};
    endfunction

    // Commands are answered in order, sixteen words each, after a short
    // latency, and every answered command returns its credit. The model
    // forgets its commands when a channel reset falls. The edge at which the
    // partition takes each fragment's last word is kept by slot.
    localparam int INITIAL_CREDITS = 12;

    logic [33:0] command_page  [2][$];
    int          command_frag  [2][$];
    int          command_slot  [2][$];
    realtime     command_due   [2][$];
    int          word_number   [2];
    int          credits_ready [2];
    bit          credit_hold;
    int          probe_edge    [2];
    int          commands_since_rise [2];
    int          last_word_edge [2][32];
    int          last_words    [2];

    always @(negedge cmd_clk) begin
        if (phy_rst_n === 1'b1 && cmd_link[65] === 1'b1) begin
            int lane;
            lane = int'(cmd_link[64]);
            command_page[lane].push_back(cmd_link[63:30]);
            command_frag[lane].push_back(int'(cmd_link[29:27]));
            command_slot[lane].push_back(int'(cmd_link[20:16]));
            command_due[lane].push_back($realtime + 2.0 + real'($urandom_range(0, 8000)) / 1000.0);
            commands_since_rise[lane]++;
        end
    end

    function automatic bit controller_idle();
        return command_due[0].size() == 0 && command_due[1].size() == 0
            && word_number[0] == 0 && word_number[1] == 0;
    endfunction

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
            command_slot[lane].delete();
            command_due[lane].delete();
            word_number[lane]         = 0;
            credits_ready[lane]       = 0;
            commands_since_rise[lane] = 0;
        end

        // Pins for the next rising edge
        always @(negedge rd_clk[lane]) begin
            if (phy_rst_n !== 1'b1) begin
                lane_valid[lane]  <= 1'b0;
                lane_credit[lane] <= 1'b0;
                lane_data[lane]   <= '0;
                lane_ecc[lane]    <= '0;
            end else begin
                logic [63:0] data;

                if (probe_edge[lane] > 0) begin
                    lane_credit[lane] <= (rd_edges[lane] - rd_at_rise[lane] + 1 == probe_edge[lane]);
                end else begin
                    lane_credit[lane] <= (credits_ready[lane] > 0) && !credit_hold;
                    if (credits_ready[lane] > 0 && !credit_hold)
                        credits_ready[lane]--;
                end

                if (command_due[lane].size() > 0 && (word_number[lane] > 0 || $realtime >= command_due[lane][0])) begin
                    data = memory_word(lane, command_page[lane][0], 16 * command_frag[lane][0] + word_number[lane]);
                    lane_data[lane]  <= data;
                    lane_ecc[lane]   <= ecc_encode(data);
                    lane_valid[lane] <= 1'b1;
                    word_number[lane]++;
                    if (word_number[lane] == 16) begin
                        last_word_edge[lane][command_slot[lane][0]] = rd_edges[lane] + 1;
                        last_words[lane]++;
                        word_number[lane] = 0;
                        void'(command_page[lane].pop_front());
                        void'(command_frag[lane].pop_front());
                        void'(command_slot[lane].pop_front());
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

    // Requests by slot. A core reset forgets them, so that a word of a
    // fragment that the drain should have discarded shows as a stray write.
    // Each lane's fragment ends as kept, with its own sixteen words, or as
    // dropped.
    bit          open_request   [32];
    logic [33:0] open_page      [32];
    logic [2:0]  open_frag      [32][2];
    bit [15:0]   words_seen     [32][2];
    bit          any_dropped    [32][2];
    bit          fragment_done  [32][2];
    int          open_count = 0;

    task automatic forget_requests();
        foreach (open_request[slot])
            open_request[slot] = 0;
        open_count = 0;
    endtask

    always @(negedge core_rst_n)
        forget_requests();

    always @(posedge core_clk) begin
        if (req_valid && req_ready && core_rst_n) begin
            check(!open_request[req_slot], $sformatf("slot %0d taken while still open", req_slot));
            open_request[req_slot] = 1;
            open_page[req_slot]    = req_page;
            open_frag[req_slot]    = '{req_frag[0], req_frag[1]};
            words_seen[req_slot]   = '{16'h0, 16'h0};
            any_dropped[req_slot]  = '{1'b0, 1'b0};
            fragment_done[req_slot] = '{1'b0, 1'b0};
            last_word_edge[0][req_slot] = 0;
            last_word_edge[1][req_slot] = 0;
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
                        any_dropped[slot][lane] = 1'b1;
                        check(wr_data[lane] == '0, $sformatf("dropped word of slot %0d is not zero", slot));
                    end else begin
                        expected = memory_word(lane, open_page[slot], 16 * int'(frag) + word);
                        check(wr_data[lane] == expected,
                              $sformatf("lane %0d slot %0d word %0d: %h, expected %h", lane, slot, word,
                                        wr_data[lane], expected));
                    end
                    if (words_seen[slot][lane] == '1)
                        fragment_done[slot][lane] = 1'b1;
                    if (words_seen[slot][0] == '1 && words_seen[slot][1] == '1) begin
                        open_request[slot] = 0;
                        open_count--;
                    end
                end
            end
        end
    end

    // Requests are offered whenever fewer than 12 are open
    bit offering = 1'b0;

    always @(negedge core_clk)
        req_valid <= offering && open_count < 12;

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

    task automatic wait_open(input string name);
        int guard = 0;
        while (open_count > 0 && guard < 4000) begin
            @(posedge core_clk);
            guard++;
        end
        check(guard < 4000, $sformatf("%s: every open request completes", name));
    endtask

    task automatic wait_controller(input string name);
        int guard = 0;
        while (!controller_idle() && guard < 4000) begin
            @(posedge core_clk);
            guard++;
        end
        check(guard < 4000, $sformatf("%s: the controller answers every command", name));
    endtask

    task automatic new_phases();
        phy_stretch   = real'($urandom_range(1, 1249)) / 1000.0;
        rd_stretch[0] = real'($urandom_range(1, 1249)) / 1000.0;
        rd_stretch[1] = real'($urandom_range(1, 1249)) / 1000.0;
    endtask

    // -------------------------------------------------------------------------
    // Limits and tallies
    // -------------------------------------------------------------------------

    int unsigned seed           = 1;
    int          core_trials    = 300;
    int          channel_trials = 400;

    // Channel resets from 0.2 ns, shorter than a phy_clk period, since a
    // command sent after the fall would meet a controller whose own reset
    // has already ended
    int hold_min = 200;
    int hold_max = 11000;

    // Limits in edges after or before a reset edge, at the values that this
    // RTL reaches
    int command_limit       = 3;
    int kept_limit          = 0;
    int cmd_clk_stop_limit  = 0;
    int cmd_clk_start_limit = 3;
    int credit_limit        = 4;

    int command_widest;
    int command_histogram [16];
    int command_missed;

    int dropped_widest;
    int kept_histogram    [18];
    int dropped_histogram [18];

    int pulse_stop_widest;
    int pulse_histogram [8];
    int pulse_start_earliest = 1000;
    int pulse_start_latest;
    int pulse_start_missed;
    int commands_in_reset;

    int ignored_latest;
    int counted_earliest = 1000;
    int credit_counted_histogram [16];
    int credit_ignored_histogram [16];

    // -------------------------------------------------------------------------
    // Core resets
    // -------------------------------------------------------------------------

    // The controller holds its credits until every command is answered and
    // both request queues are full, then returns them at one a cycle, so
    // that commands leave at every phy_clk edge. core_rst_n falls a few
    // edges into that burst.
    task automatic core_trial(input int trial);
        string name;
        int    guard;
        name = $sformatf("core trial %0d", trial);

        new_phases();
        credit_hold = 1'b1;
        guard       = 0;
        do begin
            burst_seen = 1'b0;
            repeat (40)
                @(posedge phy_clk);
            guard++;
        end while ((burst_seen || !controller_idle()) && guard < 100);
        check(guard < 100, $sformatf("%s: the partition runs out of credits", name));

        burst_seen  = 1'b0;
        credit_hold = 1'b0;
        guard       = 0;
        while (!burst_seen && guard < 100) begin
            @(posedge phy_clk);
            guard++;
        end
        check(guard < 100, $sformatf("%s: commands leave on the returned credits", name));
        repeat ($urandom_range(1, 5))
            @(posedge phy_clk);
        #(off_grid($urandom_range(0, 1200)));

        core_rst_n       = 1'b0;
        phy_at_core_fall = phy_edges;
        command_last     = 0;
        command_at_first = 1'b0;
        core_window      = 1'b1;

        core_cycles($urandom_range(12, 24));
        #(off_grid($urandom_range(0, 940)));
        core_window = 1'b0;
        core_rst_n  = 1'b1;

        // The drain holds req_ready low until every fragment of the commands
        // that left is back
        wait_ready(name);
        check(controller_idle(), $sformatf("%s: req_ready rises with commands unanswered", name));

        if (!command_at_first)
            command_missed++;
        command_histogram[command_last]++;
        if (command_last > command_widest)
            command_widest = command_last;
    endtask

    // -------------------------------------------------------------------------
    // Channel resets
    // -------------------------------------------------------------------------

    // The reset falls at a drawn point within four rd_clk cycles after the
    // last word of a fragment on one lane, while both lanes stream. After
    // the release each lane gets one early credit at a drawn edge and no
    // other until the partition has had time to issue a command for it.
    task automatic channel_trial(input int trial);
        string name;
        int    lane;
        int    words_before;
        int    guard;
        name = $sformatf("channel trial %0d", trial);
        lane = trial % 2;

        new_phases();
        core_cycles($urandom_range(40, 80));

        words_before = last_words[lane];
        guard = 0;
        while (last_words[lane] == words_before && guard < 400) begin
            @(posedge rd_clk[lane]);
            guard++;
        end
        check(guard < 400, $sformatf("%s: lane %0d streams", name, lane));
        repeat ($urandom_range(0, 3))
            @(posedge rd_clk[lane]);
        #(off_grid($urandom_range(0, 1200)));

        phy_rst_n              = 1'b0;
        offering               = 1'b0;
        phy_at_fall            = phy_edges;
        rd_at_fall             = rd_edges;
        pulse_last_in_reset    = 0;
        pulse_first_after_rise = 0;
        command_in_reset       = 1'b0;
        channel_window         = 1'b1;

        #(real'($urandom_range(hold_min, hold_max)) / 1000.0);
        credit_hold   = 1'b1;
        probe_edge[0] = $urandom_range(2, 12);
        probe_edge[1] = $urandom_range(2, 12);
        phy_rst_n     = 1'b1;
        phy_at_rise   = phy_edges;
        rd_at_rise    = rd_edges;

        // Every request open at the fall completes, kept or dropped
        wait_ready(name);
        wait_open(name);
        channel_window = 1'b0;

        for (int slot = 0; slot < 32; slot++) begin
            for (int side = 0; side < 2; side++) begin
                int edges_before;
                if (last_word_edge[side][slot] == 0 || last_word_edge[side][slot] > rd_at_fall[side] + 1) begin
                    last_word_edge[side][slot] = 0;
                    continue;
                end
                edges_before = rd_at_fall[side] - last_word_edge[side][slot] + 1;
                check(fragment_done[slot][side],
                      $sformatf("%s: lane %0d slot %0d incomplete", name, side, slot));
                if (any_dropped[slot][side]) begin
                    dropped_histogram[edges_before < 17 ? edges_before : 17]++;
                    if (edges_before > dropped_widest)
                        dropped_widest = edges_before;
                end else begin
                    kept_histogram[edges_before < 17 ? edges_before : 17]++;
                end
                last_word_edge[side][slot] = 0;
            end
        end

        if (pulse_first_after_rise == 0) begin
            pulse_start_missed++;
        end else begin
            if (pulse_first_after_rise < pulse_start_earliest)
                pulse_start_earliest = pulse_first_after_rise;
            if (pulse_first_after_rise > pulse_start_latest)
                pulse_start_latest = pulse_first_after_rise;
        end
        pulse_histogram[pulse_last_in_reset < 7 ? pulse_last_in_reset : 7]++;
        commands_in_reset += command_in_reset;
        if (pulse_last_in_reset > pulse_stop_widest)
            pulse_stop_widest = pulse_last_in_reset;

        // A counted early credit lets exactly one command of its PC leave
        offering = 1'b1;
        core_cycles(150);
        for (int side = 0; side < 2; side++) begin
            check(commands_since_rise[side] <= 1,
                  $sformatf("%s: %0d commands of lane %0d on one early credit", name,
                            commands_since_rise[side], side));
            if (commands_since_rise[side] == 1) begin
                credit_counted_histogram[probe_edge[side]]++;
                if (probe_edge[side] < counted_earliest)
                    counted_earliest = probe_edge[side];
            end else begin
                credit_ignored_histogram[probe_edge[side]]++;
                if (probe_edge[side] > ignored_latest)
                    ignored_latest = probe_edge[side];
            end
            probe_edge[side] = 0;
            credits_ready[side] += INITIAL_CREDITS;
        end
        credit_hold = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Sweep
    // -------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("core_trials=%d", core_trials));
        void'($value$plusargs("channel_trials=%d", channel_trials));
        void'($value$plusargs("command_edges=%d", command_limit));
        void'($value$plusargs("kept_edges=%d", kept_limit));
        void'($value$plusargs("cmd_clk_stop=%d", cmd_clk_stop_limit));
        void'($value$plusargs("cmd_clk_start=%d", cmd_clk_start_limit));
        void'($value$plusargs("credit_edge=%d", credit_limit));
        void'($value$plusargs("hold_min_ps=%d", hold_min));
        void'($value$plusargs("hold_max_ps=%d", hold_max));
        void'($urandom(seed));

        #20;
        phy_rst_n = 1'b1;
        #3.3;
        core_rst_n = 1'b1;
        offering   = 1'b1;
        wait_ready("start-up");
        credits_ready = '{INITIAL_CREDITS, INITIAL_CREDITS};

        for (int trial = 0; trial < core_trials; trial++)
            core_trial(trial);
        foreach (last_word_edge[side, slot])
            last_word_edge[side][slot] = 0;
        for (int trial = 0; trial < channel_trials; trial++)
            channel_trial(trial);

        // Core reset: commands after the fall
        for (int edges = 0; edges < 16; edges++)
            if (command_histogram[edges] > 0)
                $display("last command at phy_clk edge %0d after core_rst_n fell: %0d trials",
                         edges, command_histogram[edges]);
        $display("FIGURE command_edges %0d", command_widest);
        check(command_missed == 0,
              $sformatf("%0d core trials without a command at the first phy_clk edge after the fall",
                        command_missed));
        check(command_widest <= command_limit,
              $sformatf("commands leave up to phy_clk edge %0d after core_rst_n falls, limit %0d",
                        command_widest, command_limit));

        // Channel reset: fragments by the rd_clk edge that took their last
        // word, 1 for the last edge before the fall and 0 for the first after
        for (int edges = 0; edges < 18; edges++) begin
            string more;
            more = (edges == 17) ? " or more" : "";
            if (kept_histogram[edges] + dropped_histogram[edges] > 0)
                $display("last word %0d%s rd_clk edges before phy_rst_n fell: %0d kept, %0d dropped",
                         edges, more, kept_histogram[edges], dropped_histogram[edges]);
        end
        $display("FIGURE kept_edges %0d", dropped_widest);
        check(kept_histogram[1] + dropped_histogram[1] > 0 && kept_histogram[2] + dropped_histogram[2] > 0,
              "fragments end at the last two rd_clk edges before the fall in some trials");
        check(dropped_widest <= kept_limit,
              $sformatf("fragment dropped with its last word %0d rd_clk edges before the fall, limit %0d",
                        dropped_widest, kept_limit));

        // Channel reset: cmd_clk
        for (int edges = 0; edges < 8; edges++)
            if (pulse_histogram[edges] > 0)
                $display("last cmd_clk rise at phy_clk edge %0d after phy_rst_n fell: %0d trials",
                         edges, pulse_histogram[edges]);
        $display("command launched with a cmd_clk rise after phy_rst_n fell: %0d trials", commands_in_reset);
        $display("first cmd_clk rise at phy_clk edges %0d to %0d after phy_rst_n rose",
                 pulse_start_earliest, pulse_start_latest);
        $display("FIGURE cmd_clk_stop %0d", pulse_stop_widest);
        $display("FIGURE cmd_clk_start %0d", pulse_start_latest);
        check(pulse_start_missed == 0,
              $sformatf("%0d channel trials without cmd_clk after the release", pulse_start_missed));
        check(pulse_stop_widest <= cmd_clk_stop_limit,
              $sformatf("cmd_clk rises up to phy_clk edge %0d after phy_rst_n falls, limit %0d",
                        pulse_stop_widest, cmd_clk_stop_limit));
        check(pulse_start_earliest == cmd_clk_start_limit && pulse_start_latest == cmd_clk_start_limit,
              $sformatf("cmd_clk runs again from phy_clk edges %0d to %0d after phy_rst_n rises, expected %0d",
                        pulse_start_earliest, pulse_start_latest, cmd_clk_start_limit));

        // Channel reset: early credits
        for (int edges = 0; edges < 16; edges++)
            if (credit_counted_histogram[edges] + credit_ignored_histogram[edges] > 0)
                $display("credit at rd_clk edge %0d after phy_rst_n rose: %0d counted, %0d ignored",
                         edges, credit_counted_histogram[edges], credit_ignored_histogram[edges]);
        $display("FIGURE credit_edge %0d", ignored_latest + 1);
        check(counted_earliest < 1000 && ignored_latest > 0,
              "early credits both counted and ignored in some trials");
        check(counted_earliest > ignored_latest,
              $sformatf("credit counted at rd_clk edge %0d but ignored at edge %0d", counted_earliest,
                        ignored_latest));
        check(ignored_latest + 1 <= credit_limit,
              $sformatf("credits counted from rd_clk edge %0d after phy_rst_n rises, limit %0d",
                        ignored_latest + 1, credit_limit));

        clocks_on = 1'b0;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #4ms;
        check(0, "watchdog");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
