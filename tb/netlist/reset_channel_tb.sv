// =============================================================================
// reset_channel_tb.sv : four-state reset bench of the partition netlist
// =============================================================================

`timescale 1ns/100fs

module reset_channel_tb;

    localparam int RESET_CYCLES = 40;
    localparam int IDLE_CYCLES  = 60;

    // Clocks at their functional periods, rd_clk out of phase with phy_clk
    logic core_clk = 1'b0;
    logic phy_clk  = 1'b0;
    logic rd_clk0  = 1'b0;
    logic rd_clk1  = 1'b0;

    always #0.4705 core_clk = ~core_clk;
    always #0.625  phy_clk  = ~phy_clk;
    initial begin
        #0.21;
        forever #0.625 rd_clk0 = ~rd_clk0;
    end
    initial begin
        #0.47;
        forever #0.625 rd_clk1 = ~rd_clk1;
    end

    logic core_rst_n = 1'b0;
    logic phy_rst_n  = 1'b0;

    logic        req_ready;
    logic [3:0]  ret0_req_valid;
    logic [3:0]  ret1_req_valid;
    logic        ret0_wr_valid;
    logic        ret1_wr_valid;
    logic [1:0]  stat_sec;
    logic [1:0]  stat_ded;
    logic [1:0]  stat_drop;
    logic        stat_ready;
    logic [65:0] cmd_link;
    logic        cmd_clk;

    dqe_channel u_dut (
        .core_clk         (core_clk),
        .phy_clk          (phy_clk),
        .rd_clk0          (rd_clk0),
        .rd_clk1          (rd_clk1),
        .core_rst_n       (core_rst_n),
        .phy_rst_n        (phy_rst_n),
        .scan_en          (1'b0),
        .scan_in          ('0),
        .scan_out         (),
        .req_valid        (1'b0),
        .req_slot         ('0),
        .req_queue        ('0),
        .req_page         ('0),
        .req_frag0        ('0),
        .req_frag1        ('0),
        .req_ready        (req_ready),
        .ret0_req_valid   (ret0_req_valid),
        .ret0_req_bank    (),
        .ret0_req_half    (),
        .ret0_req_id      (),
        .ret0_grant_valid (1'b0),
        .ret0_grant_id    ('0),
        .ret0_wr_valid    (ret0_wr_valid),
        .ret0_wr_drop     (),
        .ret0_wr_addr     (),
        .ret0_wr_data     (),
        .ret1_req_valid   (ret1_req_valid),
        .ret1_req_bank    (),
        .ret1_req_half    (),
        .ret1_req_id      (),
        .ret1_grant_valid (1'b0),
        .ret1_grant_id    ('0),
        .ret1_wr_valid    (ret1_wr_valid),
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
        .cmd_link         (cmd_link),
        .cmd_clk          (cmd_clk),
        .stat_sec         (stat_sec),
        .stat_ded         (stat_ded),
        .stat_ded_slot0   (),
        .stat_ded_slot1   (),
        .stat_drop        (stat_drop),
        .stat_ready       (stat_ready)
    );

    // Control outputs, from the last cycles of reset on
    bit      checking = 1'b0;
    int      unknown_count [string];
    realtime first_unknown [string];

    task automatic check(string name, logic [3:0] value);
        if ($isunknown(value)) begin
            if (!unknown_count.exists(name)) begin
                unknown_count[name] = 0;
                first_unknown[name] = $realtime;
            end
            unknown_count[name]++;
        end
    endtask

    always @(negedge core_clk)
        if (checking) begin
            check("req_ready", req_ready);
            check("ret0_req_valid", ret0_req_valid);
            check("ret1_req_valid", ret1_req_valid);
            check("ret0_wr_valid", ret0_wr_valid);
            check("ret1_wr_valid", ret1_wr_valid);
            check("stat_sec", stat_sec);
            check("stat_ded", stat_ded);
            check("stat_drop", stat_drop);
            check("stat_ready", stat_ready);
        end

    always @(negedge phy_clk or posedge phy_clk)
        if (checking) begin
            check("cmd_link[65]", cmd_link[65]);
            check("cmd_clk", cmd_clk);
        end

    // Reset, release, idle
    initial begin
        $timeformat(-9, 3, " ns", 0);
        repeat (RESET_CYCLES) @(posedge phy_clk);
        repeat (2) @(negedge core_clk);
        checking = 1'b1;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        phy_rst_n  = 1'b1;
        repeat (IDLE_CYCLES) @(negedge core_clk);
        $display("end: req_ready %b ret0_req_valid %b ret1_req_valid %b stat_ready %b cmd_link[65] %b",
                 req_ready, ret0_req_valid, ret1_req_valid, stat_ready, cmd_link[65]);
        foreach (unknown_count[name])
            $display("error: %s unknown in %0d samples, first at %t", name, unknown_count[name],
                     first_unknown[name]);
        if (unknown_count.num())
            $error("FAIL reset: %0d control outputs unknown after reset", unknown_count.num());
        else
            $display("PASS reset: control outputs known for %0d core cycles after release", IDLE_CYCLES);
        $finish;
    end

    // Power-up values, empty unless a preset is asked for
    `include "reset_preset.svh"

endmodule
