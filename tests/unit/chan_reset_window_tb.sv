// =============================================================================
// chan_reset_window_tb.sv : requests taken after a channel reset falls
// =============================================================================

`timescale 1ns/1ps

module chan_reset_window_tb;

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

    logic core_clk  = 1'b0;
    logic phy_clk   = 1'b0;
    logic rd_clk0   = 1'b0;
    logic rd_clk1   = 1'b0;
    bit   clocks_on = 1'b1;

    // Each 800 MHz clock is moved later in every trial by stretching one low
    // phase. The request window ends at the first of the three far domains
    // to stop its crossing, so fixed phases would seldom reach its end.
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

    initial begin
        #0.411;
        while (clocks_on) begin
            #(LINK_HALF) rd_clk0 = 1'b1;
            #(LINK_HALF) rd_clk0 = 1'b0;
            if (rd_stretch[0] > 0.0) begin
                #(rd_stretch[0]);
                rd_stretch[0] = 0.0;
            end
        end
    end

    initial begin
        #0.893;
        while (clocks_on) begin
            #(LINK_HALF) rd_clk1 = 1'b1;
            #(LINK_HALF) rd_clk1 = 1'b0;
            if (rd_stretch[1] > 0.0) begin
                #(rd_stretch[1]);
                rd_stretch[1] = 0.0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Partition
    // -------------------------------------------------------------------------

    logic        core_rst_n = 1'b0;
    logic        phy_rst_n  = 1'b0;
    logic        req_valid  = 1'b0;
    logic [4:0]  req_slot   = '0;
    logic        req_ready;
    logic [1:0]  grant_valid;
    logic [1:0][5:0] grant_id;
    logic [1:0][4:0]  lane_req_valid;
    logic [1:0][29:0] lane_req_id;
    logic [1:0]  stat_drop;
    logic        stat_ready;

    dqe_channel u_dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .phy_clk          (phy_clk),
        .phy_rst_n        (phy_rst_n),
        .rd_clk0          (rd_clk0),
        .rd_clk1          (rd_clk1),
        .rl0_data         ('0),
        .rl0_ecc          ('0),
        .rl0_valid        (1'b0),
        .rl0_refresh_busy (1'b0),
        .rl0_credit       (1'b0),
        .rl1_data         ('0),
        .rl1_ecc          ('0),
        .rl1_valid        (1'b0),
        .rl1_refresh_busy (1'b0),
        .rl1_credit       (1'b0),
        .cmd_link         (),
        .cmd_clk          (),
        .req_valid        (req_valid),
        .req_slot         (req_slot),
        .req_queue        (6'd5),
        .req_page         (34'h1_2345_6789),
        .req_frag0        (3'd0),
        .req_frag1        (3'd1),
        .req_ready        (req_ready),
        .ret0_req_valid   (lane_req_valid[0]),
        .ret0_req_bank    (),
        .ret0_req_half    (),
        .ret0_req_id      (lane_req_id[0]),
        .ret0_grant_valid (grant_valid[0]),
        .ret0_grant_id    (grant_id[0]),
        .ret0_wr_valid    (),
        .ret0_wr_drop     (),
        .ret0_wr_addr     (),
        .ret0_wr_data     (),
        .ret1_req_valid   (lane_req_valid[1]),
        .ret1_req_bank    (),
        .ret1_req_half    (),
        .ret1_req_id      (lane_req_id[1]),
        .ret1_grant_valid (grant_valid[1]),
        .ret1_grant_id    (grant_id[1]),
        .ret1_wr_valid    (),
        .ret1_wr_drop     (),
        .ret1_wr_addr     (),
        .ret1_wr_data     (),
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
    // Crossbar stand-in
    // -------------------------------------------------------------------------

    // The oldest request of each lane is granted, skipping the entry granted
    // in the cycle before, which the lane may still show
    always_ff @(posedge core_clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            grant_valid[lane] <= 1'b0;
            for (int r = 4; r >= 0; r--) begin
                if (lane_req_valid[lane][r]
                        && !(grant_valid[lane] && lane_req_id[lane][6*r +: 6] == grant_id[lane])) begin
                    grant_valid[lane] <= 1'b1;
                    grant_id[lane]    <= lane_req_id[lane][6*r +: 6];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Accepts and drops
    // -------------------------------------------------------------------------

    realtime fall_time = 0;
    int      edges_since_fall;
    int      last_accept_edge;
    int      accepted;
    int      dropped [2];

    always @(posedge core_clk) begin
        edges_since_fall++;
        if (req_valid && req_ready) begin
            accepted++;
            req_slot <= req_slot + 5'd1;
            if (fall_time > 0 && !phy_rst_n)
                last_accept_edge = edges_since_fall;
        end
        for (int lane = 0; lane < 2; lane++)
            dropped[lane] += stat_drop[lane];
    end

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

    // -------------------------------------------------------------------------
    // Sweep
    // -------------------------------------------------------------------------

    int unsigned seed = 1;
    int          trials = 1000;
    int          window_limit = 6;
    int          widest = 0;
    int          histogram [16];

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("window_cycles=%d", window_limit));
        void'($urandom(seed));

        #20;
        phy_rst_n = 1'b1;
        #3.3;
        core_rst_n = 1'b1;
        wait_ready("start-up");

        for (int trial = 0; trial < trials; trial++) begin
            // New phases of the far domains, then requests from one cycle
            // before the fall, at a drawn point of a core cycle
            accepted      = 0;
            dropped       = '{0, 0};
            phy_stretch   = real'($urandom_range(1, 1249)) / 1000.0;
            rd_stretch[0] = real'($urandom_range(1, 1249)) / 1000.0;
            rd_stretch[1] = real'($urandom_range(1, 1249)) / 1000.0;
            core_cycles($urandom_range(3, 11));
            @(negedge core_clk);
            req_valid = 1'b1;
            @(posedge core_clk);
            #(0.001 + CORE_PERIOD * real'($urandom_range(0, 999)) / 1000.0);
            phy_rst_n        = 1'b0;
            fall_time        = $realtime;
            edges_since_fall = 0;
            last_accept_edge = 0;

            core_cycles(12);
            check(req_ready === 1'b0, $sformatf("trial %0d: req_ready low in reset", trial));
            @(negedge core_clk);
            req_valid = 1'b0;
            #(real'($urandom_range(0, 1249)) / 1000.0);
            phy_rst_n = 1'b1;
            wait_ready($sformatf("trial %0d", trial));
            core_cycles(40);

            // Every request taken before the reset or in its window is
            // completed as dropped on both lanes
            check(dropped[0] == accepted && dropped[1] == accepted,
                  $sformatf("trial %0d: %0d requests taken, %0d and %0d fragments dropped",
                            trial, accepted, dropped[0], dropped[1]));
            check(accepted < 8, $sformatf("trial %0d: request queue not full within the window", trial));
            histogram[last_accept_edge]++;
            if (last_accept_edge > widest)
                widest = last_accept_edge;
        end

        for (int edges = 0; edges < 16; edges++)
            if (histogram[edges] > 0)
                $display("last request taken at core_clk edge %0d after the fall: %0d trials", edges, histogram[edges]);
        $display("FIGURE reset_window_cycles %0d", widest);
        if (window_limit > 0)
            check(widest <= window_limit, $sformatf("requests taken up to edge %0d, limit %0d", widest, window_limit));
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
