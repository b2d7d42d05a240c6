// =============================================================================
// dqe_channel.sv : channel partition, two PCs of one HBM channel
// =============================================================================

module dqe_channel #(
    // Request queue entries per PC, 8 to 24
    parameter int REQ_QUEUE_DEPTH = 12
) (
    // Clocks and resets
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        phy_clk,
    input  logic        phy_rst_n,
    input  logic        rd_clk0,
    input  logic        rd_clk1,

    // Return lane 0
    input  logic [63:0] rl0_data,
    input  logic [7:0]  rl0_ecc,
    input  logic        rl0_valid,
    input  logic        rl0_refresh_busy,
    input  logic        rl0_credit,

    // Return lane 1
    input  logic [63:0] rl1_data,
    input  logic [7:0]  rl1_ecc,
    input  logic        rl1_valid,
    input  logic        rl1_refresh_busy,
    input  logic        rl1_credit,

    // Command link
    output logic [65:0] cmd_link,
    output logic        cmd_clk,

    // Fragment requests
    input  logic        req_valid,
    input  logic [4:0]  req_slot,
    input  logic [5:0]  req_queue,
    input  logic [33:0] req_page,
    input  logic [2:0]  req_frag0,
    input  logic [2:0]  req_frag1,
    output logic        req_ready,

    // Return words and grants, lane 0
    output logic [4:0]  ret0_req_valid,
    output logic [14:0] ret0_req_bank,
    output logic [4:0]  ret0_req_half,
    output logic [29:0] ret0_req_id,
    input  logic        ret0_grant_valid,
    input  logic [5:0]  ret0_grant_id,
    output logic        ret0_wr_valid,
    output logic        ret0_wr_drop,
    output logic [7:0]  ret0_wr_addr,
    output logic [63:0] ret0_wr_data,

    // Return words and grants, lane 1
    output logic [4:0]  ret1_req_valid,
    output logic [14:0] ret1_req_bank,
    output logic [4:0]  ret1_req_half,
    output logic [29:0] ret1_req_id,
    input  logic        ret1_grant_valid,
    input  logic [5:0]  ret1_grant_id,
    output logic        ret1_wr_valid,
    output logic        ret1_wr_drop,
    output logic [7:0]  ret1_wr_addr,
    output logic [63:0] ret1_wr_data,

    // Status
    output logic [1:0]  stat_sec,
    output logic [1:0]  stat_ded,
    output logic [4:0]  stat_ded_slot0,
    output logic [4:0]  stat_ded_slot1,
    output logic [1:0]  stat_drop,
    output logic        stat_ready,

    // Scan
    input  logic        scan_en,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out
);

    // Chains are stitched after placement
    assign scan_out = '0;

    // -------------------------------------------------------------------------
    // Resets, drain and request readiness
    // -------------------------------------------------------------------------

    logic       core_reset_n;
    logic       phy_reset_n;
    logic       command_reset_n;
    logic       rd_reset_n0;
    logic       rd_reset_n1;
    logic       rd_ready0;
    logic       rd_ready1;
    logic       discard0;
    logic       discard1;
    logic       core_go_rd0;
    logic       core_go_rd1;
    logic       core_active_phy;
    logic [1:0] rd_ready_phy;
    logic [1:0] return_running;
    logic [1:0] queue_running;
    logic [1:0] lane_idle;
    logic [1:0] tag_empty;
    logic [1:0] tag_room_one;
    logic [1:0] tag_room_two;
    logic [1:0] queue_room_one;
    logic [1:0] queue_room_two;
    logic       accept;
    logic [1:0] drop_active;
    logic [1:0] drop_enable;

    chan_reset_ctrl u_reset_ctrl (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .phy_clk          (phy_clk),
        .phy_rst_n        (phy_rst_n),
        .rd_clk0          (rd_clk0),
        .rd_clk1          (rd_clk1),
        .core_reset_n     (core_reset_n),
        .phy_reset_n      (phy_reset_n),
        .command_reset_n  (command_reset_n),
        .rd_reset_n0      (rd_reset_n0),
        .rd_reset_n1      (rd_reset_n1),
        .rd_ready0        (rd_ready0),
        .rd_ready1        (rd_ready1),
        .discard0         (discard0),
        .discard1         (discard1),
        .core_go_rd0      (core_go_rd0),
        .core_go_rd1      (core_go_rd1),
        .core_active_phy  (core_active_phy),
        .rd_ready_phy     (rd_ready_phy),
        .crossing_running ({queue_running, return_running}),
        .lane_idle        (lane_idle),
        .tag_empty        (tag_empty),
        .room_one         ({queue_room_one, tag_room_one}),
        .room_two         ({queue_room_two, tag_room_two}),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .accept           (accept),
        .drop_active      (drop_active),
        .drop_enable      (drop_enable),
        .stat_ready       (stat_ready)
    );

    // -------------------------------------------------------------------------
    // Lane capture
    // -------------------------------------------------------------------------

    logic [7:0]  issued_gray0;
    logic [7:0]  issued_gray1;
    logic [7:0]  credit_gray0;
    logic [7:0]  credit_gray1;
    logic [1:0]  refresh_busy;
    logic        push0;
    logic        push1;
    logic        return_wr_running0;
    logic        return_wr_running1;
    logic [71:0] push_word0;
    logic [71:0] push_word1;

    chan_lane_capture u_capture0 (
        .clk               (rd_clk0),
        .rst_n             (rd_reset_n0),
        .lane_data         (rl0_data),
        .lane_ecc          (rl0_ecc),
        .lane_valid        (rl0_valid),
        .lane_refresh_busy (rl0_refresh_busy),
        .lane_credit       (rl0_credit),
        .core_go           (core_go_rd0),
        .fifo_running      (return_wr_running0),
        .issued_gray       (issued_gray0),
        .discard           (discard0),
        .push              (push0),
        .push_word         (push_word0),
        .rd_ready          (rd_ready0),
        .refresh_busy      (refresh_busy[0]),
        .credit_gray       (credit_gray0)
    );

    chan_lane_capture u_capture1 (
        .clk               (rd_clk1),
        .rst_n             (rd_reset_n1),
        .lane_data         (rl1_data),
        .lane_ecc          (rl1_ecc),
        .lane_valid        (rl1_valid),
        .lane_refresh_busy (rl1_refresh_busy),
        .lane_credit       (rl1_credit),
        .core_go           (core_go_rd1),
        .fifo_running      (return_wr_running1),
        .issued_gray       (issued_gray1),
        .discard           (discard1),
        .push              (push1),
        .push_word         (push_word1),
        .rd_ready          (rd_ready1),
        .refresh_busy      (refresh_busy[1]),
        .credit_gray       (credit_gray1)
    );

    // -------------------------------------------------------------------------
    // Return FIFOs
    // -------------------------------------------------------------------------

    logic        pop_valid0;
    logic        pop_valid1;
    logic [71:0] pop_word0;
    logic [71:0] pop_word1;

    chan_return_fifo u_return0 (
        .wr_clk     (rd_clk0),
        .wr_rst_n   (rd_reset_n0),
        .push       (push0),
        .push_word  (push_word0),
        .wr_running (return_wr_running0),
        .rd_clk     (core_clk),
        .rd_rst_n   (core_reset_n),
        .pop_enable (~drop_active[0]),
        .pop_valid  (pop_valid0),
        .pop_word   (pop_word0),
        .rd_running (return_running[0])
    );

    chan_return_fifo u_return1 (
        .wr_clk     (rd_clk1),
        .wr_rst_n   (rd_reset_n1),
        .push       (push1),
        .push_word  (push_word1),
        .wr_running (return_wr_running1),
        .rd_clk     (core_clk),
        .rd_rst_n   (core_reset_n),
        .pop_enable (~drop_active[1]),
        .pop_valid  (pop_valid1),
        .pop_word   (pop_word1),
        .rd_running (return_running[1])
    );

    // -------------------------------------------------------------------------
    // SEC-DED
    // -------------------------------------------------------------------------

    logic [4:0]  arrive_slot0;
    logic [4:0]  arrive_slot1;
    logic [2:0]  arrive_frag0;
    logic [2:0]  arrive_frag1;
    logic [3:0]  arrive_word0;
    logic [3:0]  arrive_word1;
    logic        word_valid0;
    logic        word_valid1;
    logic [63:0] word_data0;
    logic [63:0] word_data1;
    logic [4:0]  word_slot0;
    logic [4:0]  word_slot1;
    logic [2:0]  word_frag0;
    logic [2:0]  word_frag1;
    logic [3:0]  word_index0;
    logic [3:0]  word_index1;
    logic        secded_busy0;
    logic        secded_busy1;

    chan_secded u_secded0 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .in_valid      (pop_valid0),
        .in_data       (pop_word0[63:0]),
        .in_ecc        (pop_word0[71:64]),
        .in_slot       (arrive_slot0),
        .in_frag       (arrive_frag0),
        .in_word       (arrive_word0),
        .out_valid     (word_valid0),
        .out_data      (word_data0),
        .out_slot      (word_slot0),
        .out_frag      (word_frag0),
        .out_word      (word_index0),
        .busy          (secded_busy0),
        .stat_sec      (stat_sec[0]),
        .stat_ded      (stat_ded[0]),
        .stat_ded_slot (stat_ded_slot0)
    );

    chan_secded u_secded1 (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .in_valid      (pop_valid1),
        .in_data       (pop_word1[63:0]),
        .in_ecc        (pop_word1[71:64]),
        .in_slot       (arrive_slot1),
        .in_frag       (arrive_frag1),
        .in_word       (arrive_word1),
        .out_valid     (word_valid1),
        .out_data      (word_data1),
        .out_slot      (word_slot1),
        .out_frag      (word_frag1),
        .out_word      (word_index1),
        .busy          (secded_busy1),
        .stat_sec      (stat_sec[1]),
        .stat_ded      (stat_ded[1]),
        .stat_ded_slot (stat_ded_slot1)
    );

    assign lane_idle = {~pop_valid1 & ~secded_busy1, ~pop_valid0 & ~secded_busy0};

    // -------------------------------------------------------------------------
    // Lane buffers
    // -------------------------------------------------------------------------

    chan_lane_buffer u_buffer0 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .tag_push        (accept),
        .tag_slot        (req_slot),
        .tag_frag        (req_frag0),
        .tag_room_one    (tag_room_one[0]),
        .tag_room_two    (tag_room_two[0]),
        .tag_empty       (tag_empty[0]),
        .arrive          (pop_valid0),
        .arrive_slot     (arrive_slot0),
        .arrive_frag     (arrive_frag0),
        .arrive_word     (arrive_word0),
        .word_valid      (word_valid0),
        .word_data       (word_data0),
        .word_slot       (word_slot0),
        .word_frag       (word_frag0),
        .word_index      (word_index0),
        .drop_enable     (drop_enable[0]),
        .stat_drop       (stat_drop[0]),
        .ret_req_valid   (ret0_req_valid),
        .ret_req_bank    (ret0_req_bank),
        .ret_req_half    (ret0_req_half),
        .ret_req_id      (ret0_req_id),
        .ret_grant_valid (ret0_grant_valid),
        .ret_grant_id    (ret0_grant_id),
        .ret_wr_valid    (ret0_wr_valid),
        .ret_wr_drop     (ret0_wr_drop),
        .ret_wr_addr     (ret0_wr_addr),
        .ret_wr_data     (ret0_wr_data)
    );

    chan_lane_buffer u_buffer1 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .tag_push        (accept),
        .tag_slot        (req_slot),
        .tag_frag        (req_frag1),
        .tag_room_one    (tag_room_one[1]),
        .tag_room_two    (tag_room_two[1]),
        .tag_empty       (tag_empty[1]),
        .arrive          (pop_valid1),
        .arrive_slot     (arrive_slot1),
        .arrive_frag     (arrive_frag1),
        .arrive_word     (arrive_word1),
        .word_valid      (word_valid1),
        .word_data       (word_data1),
        .word_slot       (word_slot1),
        .word_frag       (word_frag1),
        .word_index      (word_index1),
        .drop_enable     (drop_enable[1]),
        .stat_drop       (stat_drop[1]),
        .ret_req_valid   (ret1_req_valid),
        .ret_req_bank    (ret1_req_bank),
        .ret_req_half    (ret1_req_half),
        .ret_req_id      (ret1_req_id),
        .ret_grant_valid (ret1_grant_valid),
        .ret_grant_id    (ret1_grant_id),
        .ret_wr_valid    (ret1_wr_valid),
        .ret_wr_drop     (ret1_wr_drop),
        .ret_wr_addr     (ret1_wr_addr),
        .ret_wr_data     (ret1_wr_data)
    );

    // -------------------------------------------------------------------------
    // Request queues
    // -------------------------------------------------------------------------

    logic [1:0]  queue_valid;
    logic [1:0]  queue_pop;
    logic [47:0] queue_head0;
    logic [47:0] queue_head1;

    chan_req_queue #(
        .DEPTH (REQ_QUEUE_DEPTH),
        .WIDTH (48)
    ) u_queue0 (
        .wr_clk     (core_clk),
        .wr_rst_n   (core_reset_n),
        .scan_en    (scan_en),
        .push       (accept),
        .push_entry ({req_page, req_frag0, req_queue, req_slot}),
        .room_one   (queue_room_one[0]),
        .room_two   (queue_room_two[0]),
        .wr_running (queue_running[0]),
        .rd_clk     (phy_clk),
        .rd_rst_n   (phy_reset_n),
        .pop        (queue_pop[0]),
        .head_valid (queue_valid[0]),
        .head_entry (queue_head0)
    );

    chan_req_queue #(
        .DEPTH (REQ_QUEUE_DEPTH),
        .WIDTH (48)
    ) u_queue1 (
        .wr_clk     (core_clk),
        .wr_rst_n   (core_reset_n),
        .scan_en    (scan_en),
        .push       (accept),
        .push_entry ({req_page, req_frag1, req_queue, req_slot}),
        .room_one   (queue_room_one[1]),
        .room_two   (queue_room_two[1]),
        .wr_running (queue_running[1]),
        .rd_clk     (phy_clk),
        .rd_rst_n   (phy_reset_n),
        .pop        (queue_pop[1]),
        .head_valid (queue_valid[1]),
        .head_entry (queue_head1)
    );

    // -------------------------------------------------------------------------
    // Command issue
    // -------------------------------------------------------------------------

    chan_cmd_issue u_cmd_issue (
        .clk          (phy_clk),
        .rst_n        (command_reset_n),
        .scan_en      (scan_en),
        .core_active  (core_active_phy),
        .rd_ready     (rd_ready_phy),
        .refresh_busy (refresh_busy),
        .credit_gray0 (credit_gray0),
        .credit_gray1 (credit_gray1),
        .queue_valid  (queue_valid),
        .queue_head0  (queue_head0),
        .queue_head1  (queue_head1),
        .queue_pop    (queue_pop),
        .issued_gray0 (issued_gray0),
        .issued_gray1 (issued_gray1),
        .cmd_link     (cmd_link),
        .cmd_clk      (cmd_clk)
    );

endmodule
