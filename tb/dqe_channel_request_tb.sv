// =============================================================================
// dqe_channel_request_tb.sv : write requests of a lone channel partition
// =============================================================================

`timescale 1ns/1ps

module dqe_channel_request_tb;

    import tb_bench_pkg::memory_word;
    import tb_bench_pkg::secded_encode;
    import tb_bench_pkg::tb_random;
    import tb_bench_pkg::read_plusargs;
    import tb_bench_pkg::seed_value;

    int error_count = 0;

    function automatic void fail(input string text);
        error_count++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    endfunction

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    real core_period = 0.941;

    logic       core_clk = 1'b0;
    logic       phy_clk  = 1'b0;
    logic [1:0] rd_clk   = '0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #0.311;
        forever #0.625 phy_clk = ~phy_clk;
    end

    initial begin
        #0.507;
        forever #0.625 rd_clk[0] = ~rd_clk[0];
    end

    initial begin
        #0.829;
        forever #0.625 rd_clk[1] = ~rd_clk[1];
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
    logic [1:0]       stat_ded;
    logic [1:0][4:0]  stat_ded_slot;

    dqe_channel dut (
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
        .req_queue        (6'd7),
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
        .stat_ded         (stat_ded),
        .stat_ded_slot0   (stat_ded_slot[0]),
        .stat_ded_slot1   (stat_ded_slot[1]),
        .stat_drop        (),
        .stat_ready       (),
        .scan_en          (1'b0),
        .scan_in          ('0),
        .scan_out         ()
    );

    // -------------------------------------------------------------------------
    // Controller model
    // -------------------------------------------------------------------------

    // Each command is answered at once with its sixteen words, and its credit
    // comes back. Eight credits follow the release of the channel reset.
    // Pages with bit 33 set return every word with two data bits flipped.
    function automatic logic [63:0] word_flip(input logic [33:0] page, input int word);
        if (!page[33])
            return '0;
        return (64'(1) << ((5 * word) % 64)) | (64'(1) << ((5 * word + 29) % 64));
    endfunction

    logic [33:0] command_page  [2][$];
    int          command_frag  [2][$];
    int          word_number   [2];
    int          credits_ready [2];
    int          rd_edges      [2];

    always @(negedge cmd_clk) begin
        if (phy_rst_n === 1'b1 && cmd_link[65] === 1'b1) begin
            int lane;
            lane = int'(cmd_link[64]);
            command_page[lane].push_back(cmd_link[63:30]);
            command_frag[lane].push_back(int'(cmd_link[29:27]));
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_controller
        initial begin
            lane_data[lane]   = '0;
            lane_ecc[lane]    = '0;
            lane_valid[lane]  = 1'b0;
            lane_credit[lane] = 1'b0;
        end

        always @(negedge rd_clk[lane]) begin
            if (phy_rst_n !== 1'b1) begin
                rd_edges[lane] = 0;
            end else begin
                logic [63:0] data;
                rd_edges[lane]++;
                if (rd_edges[lane] == 8)
                    credits_ready[lane] = 8;
                lane_credit[lane] <= (credits_ready[lane] > 0);
                if (credits_ready[lane] > 0)
                    credits_ready[lane]--;

                if (command_page[lane].size() > 0) begin
                    data = memory_word(lane, command_page[lane][0], 16 * command_frag[lane][0] + word_number[lane]);
                    lane_data[lane]  <= data ^ word_flip(command_page[lane][0], word_number[lane]);
                    lane_ecc[lane]   <= secded_encode(data);
                    lane_valid[lane] <= 1'b1;
                    word_number[lane]++;
                    if (word_number[lane] == 16) begin
                        word_number[lane] = 0;
                        void'(command_page[lane].pop_front());
                        void'(command_frag[lane].pop_front());
                        credits_ready[lane]++;
                    end
                end else begin
                    lane_valid[lane] <= 1'b0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Lane-buffer model
    // -------------------------------------------------------------------------

    // Word n since the core reset sits in entry n modulo 40. The quiet rounds
    // compare words only once the lane has been quiet long enough for every
    // word sent to be stored.
    localparam int DEPTH    = 40;
    localparam int REQUESTS = 5;
    localparam int WINDOW   = 8;
    localparam int WORDS    = 2048;

    bit          word_written [2][WORDS];
    int          word_slot    [2][WORDS];
    int          word_frag    [2][WORDS];
    int          word_index   [2][WORDS];
    logic [33:0] word_page    [2][WORDS];
    int          oldest       [2];
    int          stored       [2];

    // Expected requests of a lane whose first limit words are stored: its
    // five oldest unwritten words among the eight from its oldest unwritten
    // one (Yarrow-DQE Interface and Register Map, Section 3.3)
    function automatic void expected_requests(input int lane, input int limit, output logic [REQUESTS-1:0] valid,
                                              output int word [REQUESTS]);
        int found = 0;
        valid = '0;
        word  = '{default: 0};
        for (int offset = 0; offset < WINDOW && oldest[lane] + offset < limit; offset++)
            if (!word_written[lane][oldest[lane] + offset] && found < REQUESTS) begin
                valid[found] = 1'b1;
                word[found]  = oldest[lane] + offset;
                found++;
            end
    endfunction

    // The unwritten word held in an entry, or -1
    function automatic int word_of_entry(input int lane, input int entry);
        for (int n = oldest[lane]; n < stored[lane] && n < oldest[lane] + DEPTH; n++)
            if (!word_written[lane][n] && n % DEPTH == entry)
                return n;
        return -1;
    endfunction

    function automatic void mark_written(input int lane, input int word);
        word_written[lane][word] = 1'b1;
        write_expected[lane].push_back(word);
        while (oldest[lane] < stored[lane] && word_written[lane][oldest[lane]])
            oldest[lane]++;
    endfunction

    task automatic compare_requests(input int lane, input string step);
        logic [REQUESTS-1:0] valid;
        int                  word [REQUESTS];
        expected_requests(lane, stored[lane], valid, word);
        for (int r = 0; r < REQUESTS; r++) begin
            int entry = int'(lane_req_id[lane][6*r +: 6]);
            int n     = word[r];
            if (lane_req_valid[lane][r] !== valid[r])
                fail($sformatf("%s: ret%0d_req_valid %b, expected %b", step, lane, lane_req_valid[lane], valid));
            else if (valid[r] && entry != n % DEPTH)
                fail($sformatf("%s: ret%0d request %0d names entry %0d, expected %0d", step, lane, r, entry, n % DEPTH));
            else if (valid[r] && (int'(lane_req_bank[lane][3*r +: 3]) != (word_index[lane][n] + word_frag[lane][n] + word_slot[lane][n]) % 8
                                  || lane_req_half[lane][r] !== 1'(word_index[lane][n] / 8)))
                fail($sformatf("%s: ret%0d request %0d has bank %0d half %b for word %0d", step, lane, r,
                               lane_req_bank[lane][3*r +: 3], lane_req_half[lane][r], word_index[lane][n]));
            if (valid[r] != lane_req_valid[lane][r] || (valid[r] && entry != n % DEPTH))
                break;
        end
    endtask

    // In every cycle the valid requests are the first ones, request 0 the
    // oldest, and name different entries
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            for (int lane = 0; lane < 2; lane++) begin
                logic [REQUESTS-1:0] valid;
                valid = lane_req_valid[lane];
                if (!(valid inside {5'b00000, 5'b00001, 5'b00011, 5'b00111, 5'b01111, 5'b11111}))
                    fail($sformatf("ret%0d_req_valid %b is not packed from request 0", lane, valid));
                for (int r = 0; r < REQUESTS; r++)
                    for (int q = 0; q < r; q++)
                        if (valid[r] && valid[q] && lane_req_id[lane][6*r +: 6] == lane_req_id[lane][6*q +: 6])
                            fail($sformatf("ret%0d requests %0d and %0d name entry %0d", lane, q, r,
                                           lane_req_id[lane][6*r +: 6]));
            end
        end
    end

    // Granted words, checked as they leave on retM_wr_
    int write_expected [2][$];

    always @(posedge core_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (wr_valid[lane] && core_rst_n) begin
                if (write_expected[lane].size() == 0) begin
                    fail($sformatf("ret%0d_wr_valid with no grant", lane));
                end else begin
                    int          n;
                    logic [63:0] data;
                    n    = write_expected[lane].pop_front();
                    data = memory_word(lane, word_page[lane][n], 16 * word_frag[lane][n] + word_index[lane][n])
                         ^ word_flip(word_page[lane][n], word_index[lane][n]);
                    if (wr_drop[lane] || wr_addr[lane] != {5'(word_slot[lane][n]), 3'(word_frag[lane][n])}
                            || wr_data[lane] != data)
                        fail($sformatf("ret%0d_wr of entry %0d: drop %b addr %h data %h", lane, n % DEPTH,
                                       wr_drop[lane], wr_addr[lane], wr_data[lane]));
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Steps
    // -------------------------------------------------------------------------

    task automatic core_cycles(input int count);
        repeat (count)
            @(posedge core_clk);
    endtask

    // The sixteen words of one fragment on each lane, in the model
    function automatic void add_words(input int slot, input logic [33:0] page, input int frag0, input int frag1);
        for (int lane = 0; lane < 2; lane++) begin
            if (stored[lane] + 16 > WORDS) begin
                fail("the lane-buffer model is full");
                return;
            end
            for (int word = 0; word < 16; word++) begin
                int n = stored[lane] + word;
                word_written[lane][n] = 1'b0;
                word_slot[lane][n]    = slot;
                word_frag[lane][n]    = lane ? frag1 : frag0;
                word_index[lane][n]   = word;
                word_page[lane][n]    = page;
            end
            stored[lane] += 16;
        end
    endfunction

    // One fragment on each lane, taken into the model as its words are sent
    task automatic request_fragment(input int slot, input logic [33:0] page, input int frag0, input int frag1);
        int guard = 0;
        @(negedge core_clk);
        req_valid  = 1'b1;
        req_slot   = 5'(slot);
        req_page   = page;
        req_frag   = '{3'(frag0), 3'(frag1)};
        do begin
            @(posedge core_clk);
            guard++;
        end while (req_ready !== 1'b1 && guard < 1000);
        @(negedge core_clk);
        req_valid = 1'b0;
        if (guard >= 1000)
            fail("req_ready stays low");
        add_words(slot, page, frag0, frag1);
        core_cycles(120);
    endtask

    // Grants one entry requested in this cycle, through a register as the
    // top does, then lets the lane settle
    logic [1:0]      grant_next = '0;
    logic [1:0][5:0] grant_next_id = '0;

    always_ff @(posedge core_clk) begin
        grant_valid <= grant_next;
        grant_id    <= grant_next_id;
    end

    task automatic grant(input int lane, input int request);
        int entry;
        int word;
        @(negedge core_clk);
        entry = int'(lane_req_id[lane][6*request +: 6]);
        word  = word_of_entry(lane, entry);
        grant_next[lane]    = 1'b1;
        grant_next_id[lane] = 6'(entry);
        @(negedge core_clk);
        grant_next[lane] = 1'b0;
        if (word < 0)
            fail($sformatf("ret%0d request %0d names entry %0d, which holds no unwritten word", lane, request, entry));
        else
            mark_written(lane, word);
        core_cycles(6);
    endtask

    // Grants every stored word of both lanes in a drawn order among the
    // requests, comparing the requests of each lane after every grant
    task automatic drain_lanes(input int pattern);
        for (int lane = 0; lane < 2; lane++)
            while (oldest[lane] < stored[lane]) begin
                int     count = 0;
                int     pick;
                compare_requests(lane, $sformatf("pattern %0d, %0d words left on lane %0d",
                                                 pattern, stored[lane] - oldest[lane], lane));
                for (int r = 0; r < REQUESTS; r++)
                    count += lane_req_valid[lane][r];
                if (count == 0) begin
                    fail($sformatf("lane %0d requests nothing with words stored", lane));
                    return;
                end
                case (pattern % 3)
                    0:       pick = count - 1;
                    1:       pick = (oldest[lane] % 2 == 0) ? count - 1 : 0;
                    default: pick = $urandom_range(0, count - 1);
                endcase
                grant(lane, pick);
            end
    endtask

    // -------------------------------------------------------------------------
    // Streaming lanes
    // -------------------------------------------------------------------------

    // Every word of the streaming rounds is uncorrectable, so stat_ded marks
    // the cycle in which it enters its lane buffer. It joins the request
    // window two cycles later and can be at the request pins in the third
    // (Yarrow-DQE Specification, Section 3.3). The bench plays the top's
    // grants in about 60% of cycles, each naming the youngest entry requested
    // in the cycle and none named on the grant port in that cycle or the one
    // before, so that the oldest word of a window waits longest.
    localparam int ENTRY_DELAY  = 3;
    localparam int FAULTS_SHOWN = 12;

    bit         streaming;
    int         stream_round;
    int         stream_cycle;
    int         stream_grants;
    int         grant_permille = 600;
    int         window_faults;
    int         visible       [2];
    int         entered_at    [2][$];
    logic [1:0] last_grant    = '0;
    logic [5:0] last_grant_id [2];
    tb_random   grant_random;

    function automatic string entry_list(input logic [REQUESTS-1:0] valid, input logic [29:0] id);
        string text = "";
        for (int r = 0; r < REQUESTS; r++)
            if (valid[r] === 1'b1)
                text = {text, (text == "") ? "" : " ", $sformatf("%0d", id[6*r +: 6])};
        return {"[", text, "]"};
    endfunction

    function automatic void check_window(input int lane);
        logic [REQUESTS-1:0] valid;
        int                  word [REQUESTS];
        logic [29:0]         id = '0;
        expected_requests(lane, visible[lane], valid, word);
        for (int r = 0; r < REQUESTS; r++)
            id[6*r +: 6] = valid[r] ? 6'(word[r] % DEPTH) : 6'd0;
        if (lane_req_valid[lane] !== valid || (lane_req_id[lane] & {{6{valid[4]}}, {6{valid[3]}}, {6{valid[2]}},
                                                                   {6{valid[1]}}, {6{valid[0]}}}) !== id) begin
            window_faults++;
            if (window_faults <= FAULTS_SHOWN)
                fail($sformatf("stream round %0d, cycle %0d: ret%0d requests entries %s, expected %s from entry %0d, the oldest unwritten",
                               stream_round, stream_cycle, lane, entry_list(lane_req_valid[lane], lane_req_id[lane]),
                               entry_list(valid, id), oldest[lane] % DEPTH));
        end
    endfunction

    // Checks of cycle c, on its falling edge. Words reported on stat_ded up to
    // cycle c-3 are in the window, and grants seen on the port up to cycle
    // c-1 are written.
    always @(negedge core_clk) begin
        int         word;
        logic [5:0] entry;
        if (streaming) begin
            stream_cycle++;
            for (int lane = 0; lane < 2; lane++) begin
                while (entered_at[lane].size() > 0 && entered_at[lane][0] <= stream_cycle - ENTRY_DELAY) begin
                    void'(entered_at[lane].pop_front());
                    visible[lane]++;
                end
                check_window(lane);

                if (wr_valid[lane] !== last_grant[lane])
                    fail($sformatf("stream round %0d, cycle %0d: ret%0d_wr_valid %b with grant_valid %b in the cycle before",
                                   stream_round, stream_cycle, lane, wr_valid[lane], last_grant[lane]));

                if (stat_ded[lane] === 1'b1) begin
                    word = visible[lane] + entered_at[lane].size();
                    if (word >= stored[lane])
                        fail($sformatf("stream round %0d: stat_ded[%0d] with every word of the lane reported", stream_round, lane));
                    else if (stat_ded_slot[lane] !== 5'(word_slot[lane][word]))
                        fail($sformatf("stream round %0d: stat_ded_slot%0d %0d for a word of slot %0d", stream_round, lane,
                                       stat_ded_slot[lane], word_slot[lane][word]));
                    entered_at[lane].push_back(stream_cycle);
                end

                if (grant_valid[lane] === 1'b1) begin
                    word = word_of_entry(lane, int'(grant_id[lane]));
                    if (word >= 0)
                        mark_written(lane, word);
                    stream_grants++;
                end

                grant_next[lane] = 1'b0;
                if (grant_random.chance(grant_permille))
                    for (int r = REQUESTS - 1; r >= 0; r--) begin
                        entry = lane_req_id[lane][6*r +: 6];
                        if (lane_req_valid[lane][r] === 1'b1 && !(grant_valid[lane] && grant_id[lane] == entry)
                                && !(last_grant[lane] && last_grant_id[lane] == entry) && word_of_entry(lane, int'(entry)) >= 0) begin
                            grant_next[lane]    = 1'b1;
                            grant_next_id[lane] = entry;
                            break;
                        end
                    end
                last_grant[lane]    = grant_valid[lane];
                last_grant_id[lane] = grant_id[lane];
            end
        end
    end

    // Requests back to back, so that the lanes return their fragments back to
    // back, and then every word written
    task automatic stream_requests(input int round, input int count);
        int guard = 0;
        stream_round = round;
        for (int i = 0; i < count; i++) begin
            int          slot  = (11 * round + 3 * i) % 32;
            int          frag0 = (round + 3 * i) % 8;
            int          frag1 = (5 * round + i + 2) % 8;
            logic [33:0] page  = {1'b1, 33'(round * 4099 + i * 61 + 17)};
            @(negedge core_clk);
            req_valid = 1'b1;
            req_slot  = 5'(slot);
            req_page  = page;
            req_frag  = '{3'(frag0), 3'(frag1)};
            do begin
                @(posedge core_clk);
                guard++;
            end while (req_ready !== 1'b1 && guard < 1000);
            add_words(slot, page, frag0, frag1);
        end
        @(negedge core_clk);
        req_valid = 1'b0;
        if (guard >= 1000)
            fail($sformatf("stream round %0d: req_ready stays low", round));

        guard = 0;
        while ((oldest[0] < stored[0] || oldest[1] < stored[1]) && guard < 4000) begin
            @(posedge core_clk);
            guard++;
        end
        if (guard >= 4000)
            fail($sformatf("stream round %0d: %0d and %0d words still unwritten", round,
                           stored[0] - oldest[0], stored[1] - oldest[1]));
        core_cycles(20);
        for (int lane = 0; lane < 2; lane++)
            if (write_expected[lane].size() != 0)
                fail($sformatf("stream round %0d: lane %0d has granted words that never left", round, lane));
    endtask

    // -------------------------------------------------------------------------
    // Core reset between clock edges
    // -------------------------------------------------------------------------

    // req_ready must be low at every edge that sees core_rst_n low, and at the
    // edge after a pulse that no edge sees
    bit reset_watch;
    bit reset_fell;
    int reset_round;

    always @(negedge core_rst_n)
        reset_fell = 1'b1;

    always @(posedge core_clk) begin
        if (reset_watch && core_rst_n !== 1'b1 && req_ready !== 1'b0)
            fail($sformatf("reset round %0d: req_ready high at a core_clk edge with core_rst_n low", reset_round));
        else if (reset_watch && reset_fell && req_ready !== 1'b0)
            fail($sformatf("reset round %0d: req_ready high at the first core_clk edge after a core_rst_n pulse", reset_round));
        reset_fell = 1'b0;
    end

    // Requests offered in every cycle while core_rst_n falls between two
    // edges, as a pulse in even rounds and for a few cycles in odd ones
    task automatic reset_with_requests(input int rounds);
        tb_random draw = new(seed_value, 710);
        int       guard;
        real      width;
        reset_watch = 1'b1;
        for (int round = 0; round < rounds; round++) begin
            reset_round = round;
            guard = 0;
            while (req_ready !== 1'b1 && guard < 2000) begin
                @(posedge core_clk);
                guard++;
            end
            @(negedge core_clk);
            req_valid = 1'b1;
            req_slot  = 5'(round);
            req_page  = 34'(round * 313 + 9);
            req_frag  = '{3'(round % 8), 3'((round + 4) % 8)};
            core_cycles(draw.range(1, 3));

            width = draw.real_range(0.1, 0.8);
            #(draw.real_range(0.03, core_period - 0.05 - width));
            core_rst_n = 1'b0;
            if (round % 2 == 0)
                #(width);
            else begin
                core_cycles(draw.range(1, 4));
                #(draw.real_range(0.03, core_period - 0.09));
            end
            core_rst_n = 1'b1;

            // One request after the drain, then quiet
            guard = 0;
            do begin
                @(posedge core_clk);
                guard++;
            end while (req_ready !== 1'b1 && guard < 2000);
            if (guard >= 2000)
                fail($sformatf("reset round %0d: req_ready stays low", round));
            @(negedge core_clk);
            req_valid = 1'b0;
            core_cycles(draw.range(5, 30));
        end
        reset_watch = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    initial begin
        read_plusargs();
        void'($urandom(7));
        #20;
        phy_rst_n = 1'b1;
        #3.3;
        core_rst_n = 1'b1;
        core_cycles(60);

        // Two fragments at a time fill 32 entries, so the tail wraps over the
        // rounds and the window meets the end of the buffer
        for (int round = 0; round < 9; round++) begin
            request_fragment(2 * round, 34'(round * 977 + 5), round % 8, (round + 3) % 8);
            request_fragment(2 * round + 1, 34'(round * 977 + 6), (round + 5) % 8, (round + 1) % 8);
            drain_lanes(round);
            core_cycles(20);
            for (int lane = 0; lane < 2; lane++)
                if (lane_req_valid[lane] !== '0 || write_expected[lane].size() != 0)
                    fail($sformatf("round %0d: lane %0d not drained", round, lane));
        end

        // Both lanes streaming, with the window checked in every cycle
        grant_random = new(seed_value, 700);
        foreach (visible[lane])
            visible[lane] = stored[lane];
        streaming = 1'b1;
        for (int round = 0; round < 8; round++)
            stream_requests(round, 3 + round % 2);
        streaming = 1'b0;
        if (window_faults > FAULTS_SHOWN)
            fail($sformatf("%0d lane-cycles in all with requests other than the window's", window_faults));
        $display("[%0.3f ns] %0d streaming cycles, %0d grants, %0d lane-cycles with requests other than the window's",
                 $realtime, stream_cycle, stream_grants, window_faults);

        // The lane-buffer model ends here, since a core reset clears the lanes
        reset_with_requests(12);

        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    end

    initial begin
        #200us;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
