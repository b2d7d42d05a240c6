// =============================================================================
// scan_shift_top_tb.sv : scan shift bench of the top netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

    // core_clk, then phy_clk, rd_clk0 and rd_clk1 of each channel, in the
    // order the chain tracer is given
    localparam int CLOCK_COUNT = 13;

    // Each clock has its own period, so a chain that strays into another
    // domain loses or repeats bits and fails.
    logic [CLOCK_COUNT-1:0] clocks = '0;

    for (genvar index = 0; index < CLOCK_COUNT; index++) begin : g_clock
        localparam realtime HALF = (10.0 + 0.7 * index) / 2.0;
        always #(HALF) clocks[index] = ~clocks[index];
    end

    logic [3:0] phy_clk;
    logic [3:0] rd_clk0;
    logic [3:0] rd_clk1;

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel_clock
        assign phy_clk[channel] = clocks[1 + 3 * channel];
        assign rd_clk0[channel] = clocks[2 + 3 * channel];
        assign rd_clk1[channel] = clocks[3 + 3 * channel];
    end

    logic [23:0] scan_in;
    logic [23:0] scan_out;
    logic        done;

    // Top in shift, functional inputs idle
    yarrow_dqe u_dut (
        .core_clk             (clocks[0]),
        .core_rst_n           (1'b1),
        .scan_en              (1'b1),
        .scan_in              (scan_in),
        .scan_out             (scan_out),
        .crd_valid            (1'b0),
        .crd_queue            ('0),
        .crd_page             ('0),
        .crd_ready            (),
        .egr_valid            (),
        .egr_data             (),
        .egr_queue            (),
        .egr_start            (),
        .egr_end              (),
        .egr_error            (),
        .egr_ready            (1'b0),
        .reg_req              (1'b0),
        .reg_we               (1'b0),
        .reg_addr             ('0),
        .reg_wdata            ('0),
        .reg_ack              (),
        .reg_rdata            (),
        .ch0_phy_clk          (phy_clk[0]),
        .ch0_phy_rst_n        (1'b1),
        .ch0_rd_clk0          (rd_clk0[0]),
        .ch0_rd_clk1          (rd_clk1[0]),
        .ch0_rl0_data         ('0),
        .ch0_rl0_ecc          ('0),
        .ch0_rl0_valid        (1'b0),
        .ch0_rl0_refresh_busy (1'b0),
        .ch0_rl0_credit       (1'b0),
        .ch0_rl1_data         ('0),
        .ch0_rl1_ecc          ('0),
        .ch0_rl1_valid        (1'b0),
        .ch0_rl1_refresh_busy (1'b0),
        .ch0_rl1_credit       (1'b0),
        .ch0_cmd_clk          (),
        .ch0_cmd_link         (),
        .ch1_phy_clk          (phy_clk[1]),
        .ch1_phy_rst_n        (1'b1),
        .ch1_rd_clk0          (rd_clk0[1]),
        .ch1_rd_clk1          (rd_clk1[1]),
        .ch1_rl0_data         ('0),
        .ch1_rl0_ecc          ('0),
        .ch1_rl0_valid        (1'b0),
        .ch1_rl0_refresh_busy (1'b0),
        .ch1_rl0_credit       (1'b0),
        .ch1_rl1_data         ('0),
        .ch1_rl1_ecc          ('0),
        .ch1_rl1_valid        (1'b0),
        .ch1_rl1_refresh_busy (1'b0),
        .ch1_rl1_credit       (1'b0),
        .ch1_cmd_clk          (),
        .ch1_cmd_link         (),
        .ch2_phy_clk          (phy_clk[2]),
        .ch2_phy_rst_n        (1'b1),
        .ch2_rd_clk0          (rd_clk0[2]),
        .ch2_rd_clk1          (rd_clk1[2]),
        .ch2_rl0_data         ('0),
        .ch2_rl0_ecc          ('0),
        .ch2_rl0_valid        (1'b0),
        .ch2_rl0_refresh_busy (1'b0),
        .ch2_rl0_credit       (1'b0),
        .ch2_rl1_data         ('0),
        .ch2_rl1_ecc          ('0),
        .ch2_rl1_valid        (1'b0),
        .ch2_rl1_refresh_busy (1'b0),
        .ch2_rl1_credit       (1'b0),
        .ch2_cmd_clk          (),
        .ch2_cmd_link         (),
        .ch3_phy_clk          (phy_clk[3]),
        .ch3_phy_rst_n        (1'b1),
        .ch3_rd_clk0          (rd_clk0[3]),
        .ch3_rd_clk1          (rd_clk1[3]),
        .ch3_rl0_data         ('0),
        .ch3_rl0_ecc          ('0),
        .ch3_rl0_valid        (1'b0),
        .ch3_rl0_refresh_busy (1'b0),
        .ch3_rl0_credit       (1'b0),
        .ch3_rl1_data         ('0),
        .ch3_rl1_ecc          ('0),
        .ch3_rl1_valid        (1'b0),
        .ch3_rl1_refresh_busy (1'b0),
        .ch3_rl1_credit       (1'b0),
        .ch3_cmd_clk          (),
        .ch3_cmd_link         ()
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
