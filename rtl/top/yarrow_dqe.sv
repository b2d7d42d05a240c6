// =============================================================================
// yarrow_dqe.sv : Yarrow-DQE top level
// =============================================================================

module yarrow_dqe (
    // Core clock, reset and scan
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    // Chains 0 to 3 are the top's own, stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [23:0]  scan_out,

    // Credit port
    input  logic         crd_valid,
    input  logic [5:0]   crd_queue,
    input  logic [33:0]  crd_page,
    output logic         crd_ready,

    // Egress port
    output logic         egr_valid,
    output logic [255:0] egr_data,
    output logic [5:0]   egr_queue,
    output logic         egr_start,
    output logic         egr_end,
    output logic         egr_error,
    input  logic         egr_ready,

    // Register port
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Channel 0
    input  logic         ch0_phy_clk,
    input  logic         ch0_phy_rst_n,
    input  logic         ch0_rd_clk0,
    input  logic         ch0_rd_clk1,
    output logic         ch0_cmd_clk,
    input  logic [63:0]  ch0_rl0_data,
    input  logic [7:0]   ch0_rl0_ecc,
    input  logic         ch0_rl0_valid,
    input  logic         ch0_rl0_refresh_busy,
    input  logic         ch0_rl0_credit,
    input  logic [63:0]  ch0_rl1_data,
    input  logic [7:0]   ch0_rl1_ecc,
    input  logic         ch0_rl1_valid,
    input  logic         ch0_rl1_refresh_busy,
    input  logic         ch0_rl1_credit,
    output logic [65:0]  ch0_cmd_link,

    // Channel 1
    input  logic         ch1_phy_clk,
    input  logic         ch1_phy_rst_n,
    input  logic         ch1_rd_clk0,
    input  logic         ch1_rd_clk1,
    output logic         ch1_cmd_clk,
    input  logic [63:0]  ch1_rl0_data,
    input  logic [7:0]   ch1_rl0_ecc,
    input  logic         ch1_rl0_valid,
    input  logic         ch1_rl0_refresh_busy,
    input  logic         ch1_rl0_credit,
    input  logic [63:0]  ch1_rl1_data,
    input  logic [7:0]   ch1_rl1_ecc,
    input  logic         ch1_rl1_valid,
    input  logic         ch1_rl1_refresh_busy,
    input  logic         ch1_rl1_credit,
    output logic [65:0]  ch1_cmd_link,

    // Channel 2
    input  logic         ch2_phy_clk,
    input  logic         ch2_phy_rst_n,
    input  logic         ch2_rd_clk0,
    input  logic         ch2_rd_clk1,
    output logic         ch2_cmd_clk,
    input  logic [63:0]  ch2_rl0_data,
    input  logic [7:0]   ch2_rl0_ecc,
    input  logic         ch2_rl0_valid,
    input  logic         ch2_rl0_refresh_busy,
    input  logic         ch2_rl0_credit,
    input  logic [63:0]  ch2_rl1_data,
    input  logic [7:0]   ch2_rl1_ecc,
    input  logic         ch2_rl1_valid,
    input  logic         ch2_rl1_refresh_busy,
    input  logic         ch2_rl1_credit,
    output logic [65:0]  ch2_cmd_link,

    // Channel 3
    input  logic         ch3_phy_clk,
    input  logic         ch3_phy_rst_n,
    input  logic         ch3_rd_clk0,
    input  logic         ch3_rd_clk1,
    output logic         ch3_cmd_clk,
    input  logic [63:0]  ch3_rl0_data,
    input  logic [7:0]   ch3_rl0_ecc,
    input  logic         ch3_rl0_valid,
    input  logic         ch3_rl0_refresh_busy,
    input  logic         ch3_rl0_credit,
    input  logic [63:0]  ch3_rl1_data,
    input  logic [7:0]   ch3_rl1_ecc,
    input  logic         ch3_rl1_valid,
    input  logic         ch3_rl1_refresh_busy,
    input  logic         ch3_rl1_credit,
    output logic [65:0]  ch3_cmd_link
);

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------

    logic core_reset_n;

    dqe_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_reset_n)
    );

    assign scan_out[3:0] = 4'd0;

    // -------------------------------------------------------------------------
    // Internal signals
    // -------------------------------------------------------------------------

    // Requests to the partitions
    logic [3:0]       req_valid;
    logic [3:0]       req_ready;
    logic [4:0]       req_slot;
    logic [5:0]       req_queue;
    logic [33:0]      req_page;
    logic [3:0][2:0]  req_frag0;
    logic [3:0][2:0]  req_frag1;

    // Return lanes, lane 2n+M is retM of channel n
    logic [7:0][4:0]  lane_req_valid;
    logic [7:0][14:0] lane_req_bank;
    logic [7:0][4:0]  lane_req_half;
    logic [7:0][29:0] lane_req_id;
    logic [7:0]       lane_grant_valid;
    logic [7:0][5:0]  lane_grant_id;
    logic [7:0]       lane_wr_valid;
    logic [7:0]       lane_wr_drop;
    logic [7:0][7:0]  lane_wr_addr;
    logic [7:0][63:0] lane_wr_data;

    // Partition status, PC 2n+M
    logic [7:0]       stat_sec;
    logic [7:0]       stat_ded;
    logic [7:0][4:0]  stat_ded_slot;
    logic [7:0]       stat_drop;
    logic [3:0]       stat_ready;

    // Credits
    logic             channels_ready;
    logic             credit_valid;
    logic [5:0]       credit_queue;
    logic [33:0]      credit_page;
    logic             credit_pop;
    logic             credit_accepted;
    logic             credit_empty;

    // Slots and page order
    logic             free_valid;
    logic [4:0]       free_slot;
    logic             alloc_valid;
    logic [4:0]       alloc_slot;
    logic [5:0]       alloc_queue;
    logic [33:0]      alloc_page;
    logic             head_valid;
    logic [4:0]       head_slot;
    logic             head_complete;
    logic [7:0]       head_dropped;
    logic             head_error;
    logic [5:0]       head_queue;
    logic             release_valid;
    logic [4:0]       release_slot;
    logic             all_free;

    // Banks, [bank][half] on the write side and [half][bank] on the read side
    logic [7:0][1:0]  bank_write_enable;
    logic [7:0][7:0]  bank_write_address;
    logic [7:0][63:0] bank_write_data;
    logic [7:0]       event_valid;
    logic [7:0]       event_drop;
    logic [1:0][7:0]  read_mask;
    logic [1:0][7:0]  read_enable;
    logic [7:0]       read_address;
    logic [7:0][63:0] bank_read_data;
    logic             page_sent;
    logic             egress_idle;

    // Register access
    logic             offset_write;
    logic [5:0]       offset_write_queue;
    logic [2:0]       offset_write_value;
    logic [5:0]       offset_read_queue;
    logic [2:0]       offset_read_value;
    logic [4:0]       error_slot;
    logic [7:0]       ded_report;
    logic [7:0][4:0]  ded_report_slot;
    logic [5:0]       error_queue;
    logic [33:0]      error_page;

    // -------------------------------------------------------------------------
    // Channel partitions
    // -------------------------------------------------------------------------

    dqe_channel u_channel0 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .phy_clk          (ch0_phy_clk),
        .phy_rst_n        (ch0_phy_rst_n),
        .rd_clk0          (ch0_rd_clk0),
        .rd_clk1          (ch0_rd_clk1),
        .rl0_data         (ch0_rl0_data),
        .rl0_ecc          (ch0_rl0_ecc),
        .rl0_valid        (ch0_rl0_valid),
        .rl0_refresh_busy (ch0_rl0_refresh_busy),
        .rl0_credit       (ch0_rl0_credit),
        .rl1_data         (ch0_rl1_data),
        .rl1_ecc          (ch0_rl1_ecc),
        .rl1_valid        (ch0_rl1_valid),
        .rl1_refresh_busy (ch0_rl1_refresh_busy),
        .rl1_credit       (ch0_rl1_credit),
        .cmd_link         (ch0_cmd_link),
        .cmd_clk          (ch0_cmd_clk),
        .scan_en          (scan_en),
        .scan_in          (scan_in[8:4]),
        .scan_out         (scan_out[8:4]),
        .req_valid        (req_valid[0]),
        .req_slot         (req_slot),
        .req_queue        (req_queue),
        .req_page         (req_page),
        .req_frag0        (req_frag0[0]),
        .req_frag1        (req_frag1[0]),
        .req_ready        (req_ready[0]),
        .ret0_req_valid   (lane_req_valid[0]),
        .ret0_req_bank    (lane_req_bank[0]),
        .ret0_req_half    (lane_req_half[0]),
        .ret0_req_id      (lane_req_id[0]),
        .ret0_grant_valid (lane_grant_valid[0]),
        .ret0_grant_id    (lane_grant_id[0]),
        .ret0_wr_valid    (lane_wr_valid[0]),
        .ret0_wr_drop     (lane_wr_drop[0]),
        .ret0_wr_addr     (lane_wr_addr[0]),
        .ret0_wr_data     (lane_wr_data[0]),
        .ret1_req_valid   (lane_req_valid[1]),
        .ret1_req_bank    (lane_req_bank[1]),
        .ret1_req_half    (lane_req_half[1]),
        .ret1_req_id      (lane_req_id[1]),
        .ret1_grant_valid (lane_grant_valid[1]),
        .ret1_grant_id    (lane_grant_id[1]),
        .ret1_wr_valid    (lane_wr_valid[1]),
        .ret1_wr_drop     (lane_wr_drop[1]),
        .ret1_wr_addr     (lane_wr_addr[1]),
        .ret1_wr_data     (lane_wr_data[1]),
        .stat_sec         (stat_sec[1:0]),
        .stat_ded         (stat_ded[1:0]),
        .stat_ded_slot0   (stat_ded_slot[0]),
        .stat_ded_slot1   (stat_ded_slot[1]),
        .stat_drop        (stat_drop[1:0]),
        .stat_ready       (stat_ready[0])
    );

    dqe_channel u_channel1 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .phy_clk          (ch1_phy_clk),
        .phy_rst_n        (ch1_phy_rst_n),
        .rd_clk0          (ch1_rd_clk0),
        .rd_clk1          (ch1_rd_clk1),
        .rl0_data         (ch1_rl0_data),
        .rl0_ecc          (ch1_rl0_ecc),
        .rl0_valid        (ch1_rl0_valid),
        .rl0_refresh_busy (ch1_rl0_refresh_busy),
        .rl0_credit       (ch1_rl0_credit),
        .rl1_data         (ch1_rl1_data),
        .rl1_ecc          (ch1_rl1_ecc),
        .rl1_valid        (ch1_rl1_valid),
        .rl1_refresh_busy (ch1_rl1_refresh_busy),
        .rl1_credit       (ch1_rl1_credit),
        .cmd_link         (ch1_cmd_link),
        .cmd_clk          (ch1_cmd_clk),
        .scan_en          (scan_en),
        .scan_in          (scan_in[13:9]),
        .scan_out         (scan_out[13:9]),
        .req_valid        (req_valid[1]),
        .req_slot         (req_slot),
        .req_queue        (req_queue),
        .req_page         (req_page),
        .req_frag0        (req_frag0[1]),
        .req_frag1        (req_frag1[1]),
        .req_ready        (req_ready[1]),
        .ret0_req_valid   (lane_req_valid[2]),
        .ret0_req_bank    (lane_req_bank[2]),
        .ret0_req_half    (lane_req_half[2]),
        .ret0_req_id      (lane_req_id[2]),
        .ret0_grant_valid (lane_grant_valid[2]),
        .ret0_grant_id    (lane_grant_id[2]),
        .ret0_wr_valid    (lane_wr_valid[2]),
        .ret0_wr_drop     (lane_wr_drop[2]),
        .ret0_wr_addr     (lane_wr_addr[2]),
        .ret0_wr_data     (lane_wr_data[2]),
        .ret1_req_valid   (lane_req_valid[3]),
        .ret1_req_bank    (lane_req_bank[3]),
        .ret1_req_half    (lane_req_half[3]),
        .ret1_req_id      (lane_req_id[3]),
        .ret1_grant_valid (lane_grant_valid[3]),
        .ret1_grant_id    (lane_grant_id[3]),
        .ret1_wr_valid    (lane_wr_valid[3]),
        .ret1_wr_drop     (lane_wr_drop[3]),
        .ret1_wr_addr     (lane_wr_addr[3]),
        .ret1_wr_data     (lane_wr_data[3]),
        .stat_sec         (stat_sec[3:2]),
        .stat_ded         (stat_ded[3:2]),
        .stat_ded_slot0   (stat_ded_slot[2]),
        .stat_ded_slot1   (stat_ded_slot[3]),
        .stat_drop        (stat_drop[3:2]),
        .stat_ready       (stat_ready[1])
    );

    dqe_channel u_channel2 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .phy_clk          (ch2_phy_clk),
        .phy_rst_n        (ch2_phy_rst_n),
        .rd_clk0          (ch2_rd_clk0),
        .rd_clk1          (ch2_rd_clk1),
        .rl0_data         (ch2_rl0_data),
        .rl0_ecc          (ch2_rl0_ecc),
        .rl0_valid        (ch2_rl0_valid),
        .rl0_refresh_busy (ch2_rl0_refresh_busy),
        .rl0_credit       (ch2_rl0_credit),
        .rl1_data         (ch2_rl1_data),
        .rl1_ecc          (ch2_rl1_ecc),
        .rl1_valid        (ch2_rl1_valid),
        .rl1_refresh_busy (ch2_rl1_refresh_busy),
        .rl1_credit       (ch2_rl1_credit),
        .cmd_link         (ch2_cmd_link),
        .cmd_clk          (ch2_cmd_clk),
        .scan_en          (scan_en),
        .scan_in          (scan_in[18:14]),
        .scan_out         (scan_out[18:14]),
        .req_valid        (req_valid[2]),
        .req_slot         (req_slot),
        .req_queue        (req_queue),
        .req_page         (req_page),
        .req_frag0        (req_frag0[2]),
        .req_frag1        (req_frag1[2]),
        .req_ready        (req_ready[2]),
        .ret0_req_valid   (lane_req_valid[4]),
        .ret0_req_bank    (lane_req_bank[4]),
        .ret0_req_half    (lane_req_half[4]),
        .ret0_req_id      (lane_req_id[4]),
        .ret0_grant_valid (lane_grant_valid[4]),
        .ret0_grant_id    (lane_grant_id[4]),
        .ret0_wr_valid    (lane_wr_valid[4]),
        .ret0_wr_drop     (lane_wr_drop[4]),
        .ret0_wr_addr     (lane_wr_addr[4]),
        .ret0_wr_data     (lane_wr_data[4]),
        .ret1_req_valid   (lane_req_valid[5]),
        .ret1_req_bank    (lane_req_bank[5]),
        .ret1_req_half    (lane_req_half[5]),
        .ret1_req_id      (lane_req_id[5]),
        .ret1_grant_valid (lane_grant_valid[5]),
        .ret1_grant_id    (lane_grant_id[5]),
        .ret1_wr_valid    (lane_wr_valid[5]),
        .ret1_wr_drop     (lane_wr_drop[5]),
        .ret1_wr_addr     (lane_wr_addr[5]),
        .ret1_wr_data     (lane_wr_data[5]),
        .stat_sec         (stat_sec[5:4]),
        .stat_ded         (stat_ded[5:4]),
        .stat_ded_slot0   (stat_ded_slot[4]),
        .stat_ded_slot1   (stat_ded_slot[5]),
        .stat_drop        (stat_drop[5:4]),
        .stat_ready       (stat_ready[2])
    );

    dqe_channel u_channel3 (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .phy_clk          (ch3_phy_clk),
        .phy_rst_n        (ch3_phy_rst_n),
        .rd_clk0          (ch3_rd_clk0),
        .rd_clk1          (ch3_rd_clk1),
        .rl0_data         (ch3_rl0_data),
        .rl0_ecc          (ch3_rl0_ecc),
        .rl0_valid        (ch3_rl0_valid),
        .rl0_refresh_busy (ch3_rl0_refresh_busy),
        .rl0_credit       (ch3_rl0_credit),
        .rl1_data         (ch3_rl1_data),
        .rl1_ecc          (ch3_rl1_ecc),
        .rl1_valid        (ch3_rl1_valid),
        .rl1_refresh_busy (ch3_rl1_refresh_busy),
        .rl1_credit       (ch3_rl1_credit),
        .cmd_link         (ch3_cmd_link),
        .cmd_clk          (ch3_cmd_clk),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:19]),
        .scan_out         (scan_out[23:19]),
        .req_valid        (req_valid[3]),
        .req_slot         (req_slot),
        .req_queue        (req_queue),
        .req_page         (req_page),
        .req_frag0        (req_frag0[3]),
        .req_frag1        (req_frag1[3]),
        .req_ready        (req_ready[3]),
        .ret0_req_valid   (lane_req_valid[6]),
        .ret0_req_bank    (lane_req_bank[6]),
        .ret0_req_half    (lane_req_half[6]),
        .ret0_req_id      (lane_req_id[6]),
        .ret0_grant_valid (lane_grant_valid[6]),
        .ret0_grant_id    (lane_grant_id[6]),
        .ret0_wr_valid    (lane_wr_valid[6]),
        .ret0_wr_drop     (lane_wr_drop[6]),
        .ret0_wr_addr     (lane_wr_addr[6]),
        .ret0_wr_data     (lane_wr_data[6]),
        .ret1_req_valid   (lane_req_valid[7]),
        .ret1_req_bank    (lane_req_bank[7]),
        .ret1_req_half    (lane_req_half[7]),
        .ret1_req_id      (lane_req_id[7]),
        .ret1_grant_valid (lane_grant_valid[7]),
        .ret1_grant_id    (lane_grant_id[7]),
        .ret1_wr_valid    (lane_wr_valid[7]),
        .ret1_wr_drop     (lane_wr_drop[7]),
        .ret1_wr_addr     (lane_wr_addr[7]),
        .ret1_wr_data     (lane_wr_data[7]),
        .stat_sec         (stat_sec[7:6]),
        .stat_ded         (stat_ded[7:6]),
        .stat_ded_slot0   (stat_ded_slot[6]),
        .stat_ded_slot1   (stat_ded_slot[7]),
        .stat_drop        (stat_drop[7:6]),
        .stat_ready       (stat_ready[3])
    );

    // -------------------------------------------------------------------------
    // Credits and scheduling
    // -------------------------------------------------------------------------

    dqe_credit_intake u_credit_intake (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .pin_rst_n      (core_rst_n),
        .scan_en        (scan_en),
        .crd_valid      (crd_valid),
        .crd_queue      (crd_queue),
        .crd_page       (crd_page),
        .crd_ready      (crd_ready),
        .channels_ready (channels_ready),
        .credit_valid   (credit_valid),
        .credit_queue   (credit_queue),
        .credit_page    (credit_page),
        .credit_pop     (credit_pop),
        .accepted       (credit_accepted),
        .empty          (credit_empty)
    );

    dqe_stripe_sched u_stripe_sched (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .credit_valid       (credit_valid),
        .credit_queue       (credit_queue),
        .credit_page        (credit_page),
        .credit_pop         (credit_pop),
        .free_valid         (free_valid),
        .free_slot          (free_slot),
        .alloc_valid        (alloc_valid),
        .alloc_slot         (alloc_slot),
        .alloc_queue        (alloc_queue),
        .alloc_page         (alloc_page),
        .head_valid         (head_valid),
        .head_slot          (head_slot),
        .head_pop           (release_valid),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_slot           (req_slot),
        .req_queue          (req_queue),
        .req_page           (req_page),
        .req_frag0          (req_frag0),
        .req_frag1          (req_frag1),
        .offset_write       (offset_write),
        .offset_write_queue (offset_write_queue),
        .offset_write_value (offset_write_value),
        .offset_read_queue  (offset_read_queue),
        .offset_read_value  (offset_read_value)
    );

    dqe_slot_table u_slot_table (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .free_valid    (free_valid),
        .free_slot     (free_slot),
        .alloc_valid   (alloc_valid),
        .alloc_slot    (alloc_slot),
        .alloc_queue   (alloc_queue),
        .alloc_page    (alloc_page),
        .event_valid   (event_valid),
        .event_address (bank_write_address),
        .event_drop    (event_drop),
        .head_slot     (head_slot),
        .head_complete (head_complete),
        .head_dropped  (head_dropped),
        .head_error    (head_error),
        .head_queue    (head_queue),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .ded_report    (ded_report),
        .ded_report_slot (ded_report_slot),
        .error_slot    (error_slot),
        .error_queue   (error_queue),
        .error_page    (error_page),
        .all_free      (all_free)
    );

    // -------------------------------------------------------------------------
    // Reassembly
    // -------------------------------------------------------------------------

    dqe_write_xbar u_write_xbar (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .lane_req_valid     (lane_req_valid),
        .lane_req_bank      (lane_req_bank),
        .lane_req_half      (lane_req_half),
        .lane_req_id        (lane_req_id),
        .lane_grant_valid   (lane_grant_valid),
        .lane_grant_id      (lane_grant_id),
        .lane_wr_valid      (lane_wr_valid),
        .lane_wr_drop       (lane_wr_drop),
        .lane_wr_addr       (lane_wr_addr),
        .lane_wr_data       (lane_wr_data),
        .read_mask          (read_mask),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .event_valid        (event_valid),
        .event_drop         (event_drop)
    );

    // -------------------------------------------------------------------------
    // Banks
    // -------------------------------------------------------------------------

    dqe_bank u_bank0 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[0]),
        .write_data    (bank_write_data[0]),
        .read_enable   ({read_enable[1][0], read_enable[0][0]}),
        .read_address  (read_address),
        .read_data     (bank_read_data[0])
    );

    dqe_bank u_bank1 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[1]),
        .write_data    (bank_write_data[1]),
        .read_enable   ({read_enable[1][1], read_enable[0][1]}),
        .read_address  (read_address),
        .read_data     (bank_read_data[1])
    );

    dqe_bank u_bank2 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[2]),
        .write_data    (bank_write_data[2]),
        .read_enable   ({read_enable[1][2], read_enable[0][2]}),
        .read_address  (read_address),
        .read_data     (bank_read_data[2])
    );

    dqe_bank u_bank3 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .write_enable  (bank_write_enable[3]),
        .write_address (bank_write_address[3]),
        .write_data    (bank_write_data[3]),
        .read_enable   ({read_enable[1][3], read_enable[0][3]}),
        .read_address  (read_address),
        .read_data     (bank_read_data[3])
    );

    dqe_bank u_bank4 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .write_enable  (bank_write_enable[4]),
        .write_address (bank_write_address[4]),
        .write_data    (bank_write_data[4]),
        .read_enable   ({read_enable[1][4], read_enable[0][4]}),
        .read_address  (read_address),
        .read_data     (bank_read_data[4])
    );

    dqe_bank u_bank5 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .write_enable  (bank_write_enable[5]),
        .write_address (bank_write_address[5]),
        .write_data    (bank_write_data[5]),
        .read_enable   ({read_enable[1][5], read_enable[0][5]}),
        .read_address  (read_address),
        .read_data     (bank_read_data[5])
    );

    dqe_bank u_bank6 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .write_enable  (bank_write_enable[6]),
        .write_address (bank_write_address[6]),
        .write_data    (bank_write_data[6]),
        .read_enable   ({read_enable[1][6], read_enable[0][6]}),
        .read_address  (read_address),
        .read_data     (bank_read_data[6])
    );

    dqe_bank u_bank7 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .write_enable  (bank_write_enable[7]),
        .write_address (bank_write_address[7]),
        .write_data    (bank_write_data[7]),
        .read_enable   ({read_enable[1][7], read_enable[0][7]}),
        .read_address  (read_address),
        .read_data     (bank_read_data[7])
    );

    // -------------------------------------------------------------------------
    // Egress
    // -------------------------------------------------------------------------

    dqe_egress u_egress (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .head_valid    (head_valid),
        .head_slot     (head_slot),
        .head_complete (head_complete),
        .head_dropped  (head_dropped),
        .head_error    (head_error),
        .head_queue    (head_queue),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .read_mask     (read_mask),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (bank_read_data),
        .egr_valid     (egr_valid),
        .egr_data      (egr_data),
        .egr_queue     (egr_queue),
        .egr_start     (egr_start),
        .egr_end       (egr_end),
        .egr_error     (egr_error),
        .egr_ready     (egr_ready),
        .page_sent     (page_sent),
        .idle          (egress_idle)
    );

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    dqe_regs u_regs (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .pin_rst_n          (core_rst_n),
        .scan_en            (scan_en),
        .reg_req            (reg_req),
        .reg_we             (reg_we),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .stat_sec           (stat_sec),
        .stat_ded           (stat_ded),
        .stat_ded_slot      (stat_ded_slot),
        .stat_drop          (stat_drop),
        .stat_ready         (stat_ready),
        .channels_ready     (channels_ready),
        .credit_accepted    (credit_accepted),
        .page_sent          (page_sent),
        .credit_empty       (credit_empty),
        .pages_idle         (all_free & egress_idle),
        .offset_write       (offset_write),
        .offset_write_queue (offset_write_queue),
        .offset_write_value (offset_write_value),
        .offset_read_queue  (offset_read_queue),
        .offset_read_value  (offset_read_value),
        .ded_report         (ded_report),
        .ded_report_slot    (ded_report_slot),
        .error_slot         (error_slot),
        .error_queue        (error_queue),
        .error_page         (error_page)
    );

endmodule
