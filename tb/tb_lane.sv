// =============================================================================
// tb_lane.sv : HBM controller model of one pseudo-channel
// =============================================================================

`timescale 1ns/1ps

module tb_lane #(
    parameter int CHANNEL = 0,
    parameter int LANE    = 0
) (
    input  logic        phy_rst_n,
    input  logic        cmd_clk,
    input  logic [65:0] cmd_link,
    input  logic        rd_clk,
    output logic [63:0] data,
    output logic [7:0]  ecc,
    output logic        valid,
    output logic        refresh_busy,
    output logic        credit
);

    import tb_bench_pkg::*;

    localparam int  PC         = 2 * CHANNEL + LANE;
    localparam real HALF_CYCLE = 0.625;

    // Reset window in which a fragment that has fully returned may still be
    // lost in the return FIFO
    localparam real DROP_WINDOW = 30.0;

    // The model's state lives in the shared book and changes only through its
    // methods. Writes made through a local class handle in module code were
    // dropped by the sign-off simulator's optimizer.
    longint      rd_cycle;
    logic [63:0] next_data;
    logic [7:0]  next_ecc;
    logic        next_valid;
    logic        next_credit;
    logic        next_busy;
    realtime     last_rise;

    initial begin
        data          = '0;
        ecc           = '0;
        valid         = 1'b0;
        refresh_busy  = 1'b0;
        credit        = 1'b0;
        rd_cycle      = 0;
    end

    // -------------------------------------------------------------------------
    // Command link
    // -------------------------------------------------------------------------

    always @(negedge cmd_clk) begin
        if (phy_rst_n === 1'b1 && book != null) begin
            if (LANE == 0)
                check_link();
            if (cmd_link[65] === 1'b1 && cmd_link[64] === 1'(LANE))
                book.lane_command(PC, cmd_link, $realtime - HALF_CYCLE,
                                  book.lane[PC].random_source.real_range(book.lane[PC].latency_min, book.lane[PC].latency_max),
                                  rd_cycle + book.lane[PC].random_source.range(book.lane[PC].credit_delay_min, book.lane[PC].credit_delay_max));
        end
    end

    // The link is edge-aligned, so it changes only with a rising edge of cmd_clk
    always @(posedge cmd_clk)
        last_rise = $realtime;

    always @(cmd_link) begin
        if (LANE == 0 && phy_rst_n === 1'b1 && $realtime != last_rise)
            tb_fail($sformatf("ch%0d_cmd_link changed %0.3f ns after the rising edge of cmd_clk",
                              CHANNEL, $realtime - last_rise));
    end

    function automatic void check_link();
        if ($isunknown(cmd_link))
            tb_fail($sformatf("ch%0d_cmd_link is unknown: %h", CHANNEL, cmd_link));
        else if (cmd_link != '0 && !cmd_link[65])
            tb_fail($sformatf("ch%0d_cmd_link is %h without valid", CHANNEL, cmd_link));
        else if (cmd_link[65] && cmd_link[7:0] != secded_encode({6'b0, cmd_link[65:8]}))
            tb_fail($sformatf("ch%0d_cmd_link check bits %h, expected %h", CHANNEL,
                              cmd_link[7:0], secded_encode({6'b0, cmd_link[65:8]})));
    endfunction

    // -------------------------------------------------------------------------
    // Channel reset
    // -------------------------------------------------------------------------

    always @(negedge phy_rst_n) begin
        if (book != null && LANE == 0)
            book.channel_reset(CHANNEL, DROP_WINDOW);
    end

    always @(posedge phy_rst_n) begin
        if (book != null && LANE == 0)
            book.channel_restart(CHANNEL);
    end

    // -------------------------------------------------------------------------
    // Lane sampling, as the partition sees it
    // -------------------------------------------------------------------------

    always @(posedge rd_clk) begin
        rd_cycle <= rd_cycle + 1;
        if (phy_rst_n === 1'b1 && book != null)
            book.lane_sample(PC, credit, refresh_busy);
    end

    // -------------------------------------------------------------------------
    // Lane outputs, changed on the falling edge (centre-aligned)
    // -------------------------------------------------------------------------

    always @(negedge rd_clk) begin
        if (phy_rst_n !== 1'b1 || book == null) begin
            valid        <= 1'b0;
            credit       <= 1'b0;
            refresh_busy <= 1'b0;
            data         <= '0;
            ecc          <= '0;
            if (book != null)
                book.lane[PC].clear();
        end else begin
            book.lane_drive(PC, $realtime + HALF_CYCLE, rd_cycle, book.lane[PC].random_source.chance(book.lane[PC].gap_permille),
                            next_data, next_ecc, next_valid, next_credit, next_busy);
            data         <= next_data;
            ecc          <= next_ecc;
            valid        <= next_valid;
            credit       <= next_credit;
            refresh_busy <= next_busy;
        end
    end

endmodule
