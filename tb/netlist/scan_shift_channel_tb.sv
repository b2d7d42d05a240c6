// =============================================================================
// scan_shift_channel_tb.sv : scan shift bench of the partition netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_channel_tb;

    // Clocks, in the order the chain tracer is given
    localparam int CLOCK_COUNT = 4;

    // Each clock has its own period, so a chain that strays into another
    // domain loses or repeats bits and fails.
    logic [CLOCK_COUNT-1:0] clocks = '0;

    for (genvar index = 0; index < CLOCK_COUNT; index++) begin : g_clock
        localparam realtime HALF = (10.0 + 0.7 * index) / 2.0;
        always #(HALF) clocks[index] = ~clocks[index];
    end

    logic [4:0] scan_in;
    logic [4:0] scan_out;
    logic       done;

    // Partition in shift, functional inputs idle
    dqe_channel u_dut (
        .core_clk         (clocks[0]),
        .phy_clk          (clocks[1]),
        .rd_clk0          (clocks[2]),
        .rd_clk1          (clocks[3]),
        .core_rst_n       (1'b1),
        .phy_rst_n        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .req_valid        (1'b0),
        .req_slot         ('0),
        .req_queue        ('0),
        .req_page         ('0),
        .req_frag0        ('0),
        .req_frag1        ('0),
        .req_ready        (),
        .ret0_req_valid   (),
        .ret0_req_bank    (),
        .ret0_req_half    (),
        .ret0_req_id      (),
        .ret0_grant_valid (1'b0),
        .ret0_grant_id    ('0),
        .ret0_wr_valid    (),
        .ret0_wr_drop     (),
        .ret0_wr_addr     (),
        .ret0_wr_data     (),
        .ret1_req_valid   (),
        .ret1_req_bank    (),
        .ret1_req_half    (),
        .ret1_req_id      (),
        .ret1_grant_valid (1'b0),
        .ret1_grant_id    ('0),
        .ret1_wr_valid    (),
        .ret1_wr_drop     (),
        .ret1_wr_addr     (),
        .ret1_wr_data     (),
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
        .stat_sec         (),
        .stat_ded         (),
        .stat_ded_slot0   (),
        .stat_ded_slot1   (),
        .stat_drop        (),
        .stat_ready       ()
    );

    scan_shift_check #(.CLOCK_COUNT(CLOCK_COUNT)) u_check (
        .clocks   (clocks),
        .scan_out (scan_out),
        .scan_in  (scan_in),
        .done     (done)
    );

    initial begin
        wait (done);
        $finish;
    end

    initial begin
        #1ms;
        $error("FAIL scan shift: time-out");
        $finish;
    end

endmodule
