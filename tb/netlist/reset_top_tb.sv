// =============================================================================
// reset_top_tb.sv : four-state reset bench of the top netlist
// =============================================================================

`timescale 1ns/100fs

module reset_top_tb;

    localparam int RESET_CYCLES = 40;
    localparam int IDLE_CYCLES  = 60;

    // Clocks at their functional periods, each channel's at its own phase
    logic       core_clk = 1'b0;
    logic [3:0] phy_clk  = '0;
    logic [3:0] rd_clk0  = '0;
    logic [3:0] rd_clk1  = '0;

    always #0.4705 core_clk = ~core_clk;

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel_clock
        initial begin
            #(0.05 + 0.13 * channel);
            forever #0.625 phy_clk[channel] = ~phy_clk[channel];
        end
        initial begin
            #(0.21 + 0.11 * channel);
            forever #0.625 rd_clk0[channel] = ~rd_clk0[channel];
        end
        initial begin
            #(0.47 + 0.07 * channel);
            forever #0.625 rd_clk1[channel] = ~rd_clk1[channel];
        end
    end

    logic core_rst_n = 1'b0;
    logic phy_rst_n  = 1'b0;

    logic              crd_ready;
    logic              egr_valid;
    logic              egr_start;
    logic              egr_end;
    logic              egr_error;
    logic              reg_ack;
    logic [3:0]        cmd_clk;
    logic [3:0][65:0]  cmd_link;

    yarrow_dqe u_dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (1'b0),
        .scan_in              ('0),
        .scan_out             (),
        .crd_valid            (1'b0),
        .crd_queue            ('0),
        .crd_page             ('0),
        .crd_ready            (crd_ready),
        .egr_valid            (egr_valid),
        .egr_data             (),
        .egr_queue            (),
        .egr_start            (egr_start),
        .egr_end              (egr_end),
        .egr_error            (egr_error),
        .egr_ready            (1'b0),
        .reg_req              (1'b0),
        .reg_we               (1'b0),
        .reg_addr             ('0),
        .reg_wdata            ('0),
        .reg_ack              (reg_ack),
        .reg_rdata            (),
        .ch0_phy_clk          (phy_clk[0]),
        .ch0_phy_rst_n        (phy_rst_n),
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
        .ch0_cmd_clk          (cmd_clk[0]),
        .ch0_cmd_link         (cmd_link[0]),
        .ch1_phy_clk          (phy_clk[1]),
        .ch1_phy_rst_n        (phy_rst_n),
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
        .ch1_cmd_clk          (cmd_clk[1]),
        .ch1_cmd_link         (cmd_link[1]),
        .ch2_phy_clk          (phy_clk[2]),
        .ch2_phy_rst_n        (phy_rst_n),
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
        .ch2_cmd_clk          (cmd_clk[2]),
        .ch2_cmd_link         (cmd_link[2]),
        .ch3_phy_clk          (phy_clk[3]),
        .ch3_phy_rst_n        (phy_rst_n),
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
        .ch3_cmd_clk          (cmd_clk[3]),
        .ch3_cmd_link         (cmd_link[3])
    );

    // Control outputs, from the last cycles of reset on
    bit      checking = 1'b0;
    int      unknown_count [string];
    realtime first_unknown [string];

    task automatic check(string name, logic value);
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
            check("crd_ready", crd_ready);
            check("egr_valid", egr_valid);
            check("egr_start", egr_start);
            check("egr_end", egr_end);
            check("egr_error", egr_error);
            check("reg_ack", reg_ack);
        end

    for (genvar channel = 0; channel < 4; channel++) begin : g_link_check
        always @(negedge phy_clk[channel] or posedge phy_clk[channel])
            if (checking) begin
                check($sformatf("ch%0d_cmd_link[65]", channel), cmd_link[channel][65]);
                check($sformatf("ch%0d_cmd_clk", channel), cmd_clk[channel]);
            end
    end

    // Reset, release, idle
    initial begin
        $timeformat(-9, 3, " ns", 0);
        repeat (RESET_CYCLES) @(posedge phy_clk[0]);
        repeat (2) @(negedge core_clk);
        checking = 1'b1;
        repeat (2) @(negedge core_clk);
        core_rst_n = 1'b1;
        phy_rst_n  = 1'b1;
        repeat (IDLE_CYCLES) @(negedge core_clk);
        $display("end: crd_ready %b egr_valid %b reg_ack %b cmd_link[65] %b", crd_ready, egr_valid,
                 reg_ack, {cmd_link[3][65], cmd_link[2][65], cmd_link[1][65], cmd_link[0][65]});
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
