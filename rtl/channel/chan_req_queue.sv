// =============================================================================
// chan_req_queue.sv : fragment request queue from core_clk to phy_clk
// =============================================================================

module chan_req_queue #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 48
) (
    // Write side, core_clk
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_entry,
    output logic             room_one,
    output logic             room_two,
    output logic             wr_running,

    // Read side, phy_clk
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_entry
);

    // Entries are addressed by an index modulo DEPTH on each side. Fullness
    // is judged on free-running pointers of a power-of-two range, so that
    // their Gray codes change one bit per step at any depth.
    localparam int INDEX_WIDTH   = $clog2(DEPTH);
    localparam int POINTER_WIDTH = $clog2(DEPTH + 1);

    localparam logic [INDEX_WIDTH-1:0]   LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);
    localparam logic [POINTER_WIDTH-1:0] FULL_USED  = POINTER_WIDTH'(DEPTH);
    localparam logic [POINTER_WIDTH-1:0] ONE_FREE   = POINTER_WIDTH'(DEPTH - 1);

    function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] gray);
        logic [POINTER_WIDTH-1:0] binary;
        binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
        for (int position = POINTER_WIDTH - 2; position >= 0; position--) begin
            binary[position] = binary[position + 1] ^ gray[position];
        end
        return binary;
    endfunction

    logic [DEPTH-1:0][WIDTH-1:0] storage;

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    logic [1:0]               wr_state;
    logic [1:0]               rd_state;
    logic [1:0]               rd_state_sync;
    logic                     wr_clear;
    logic [INDEX_WIDTH-1:0]   wr_index;
    logic [POINTER_WIDTH-1:0] wr_binary;
    logic [POINTER_WIDTH-1:0] wr_binary_next;
    logic [POINTER_WIDTH-1:0] wr_gray;
    logic [POINTER_WIDTH-1:0] rd_gray;
    logic [POINTER_WIDTH-1:0] rd_gray_sync;
    logic [POINTER_WIDTH-1:0] used;
    logic                     write;

    dqe_sync #(.WIDTH(2)) u_rd_state_sync (
        .clk (wr_clk),
        .d   (rd_state),
        .q   (rd_state_sync)
    );

    dqe_sync #(.WIDTH(POINTER_WIDTH)) u_rd_gray_sync (
        .clk (wr_clk),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    chan_handshake #(
        .LEADER (1'b1)
    ) u_wr_handshake (
        .clk       (wr_clk),
        .rst_n     (wr_rst_n),
        .far_rst_n (rd_rst_n),
        .far_state (rd_state_sync),
        .state     (wr_state),
        .running   (wr_running),
        .clear     (wr_clear)
    );

    assign used           = wr_binary - gray_to_binary(rd_gray_sync);
    assign room_one       = (used < FULL_USED);
    assign room_two       = (used < ONE_FREE);
    assign write          = push & wr_running & room_one;
    assign wr_binary_next = wr_binary + 1'b1;

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_index  <= '0;
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (write) begin
            wr_index  <= (wr_index == LAST_INDEX) ? '0 : wr_index + 1'b1;
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // One clock gate per entry, so that its flops need no load multiplexer
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic             load;
        logic             entry_clk;
        logic [WIDTH-1:0] stored;

        assign load = write & (wr_index == INDEX_WIDTH'(entry));

        dqe_clock_gate u_entry_gate (
            .clk         (wr_clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= push_entry;
        end

        assign storage[entry] = stored;
    end

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    // The head entry is held in a register, so that command issue starts
    // from flops. The read pointer that the write side sees steps only when
    // the head is taken, so the queue still holds exactly DEPTH entries.
    logic [1:0]               wr_state_sync;
    logic                     rd_running;
    logic                     rd_clear;
    logic [POINTER_WIDTH-1:0] wr_gray_sync;
    logic [INDEX_WIDTH-1:0]   fetch_index;
    logic [POINTER_WIDTH-1:0] fetch_binary;
    logic [POINTER_WIDTH-1:0] fetch_binary_next;
    logic [POINTER_WIDTH-1:0] fetch_gray;
    logic [POINTER_WIDTH-1:0] rd_binary;
    logic [POINTER_WIDTH-1:0] rd_binary_next;
    logic                     head_held;
    logic                     read;
    logic                     fetch;

    dqe_sync #(.WIDTH(2)) u_wr_state_sync (
        .clk (rd_clk),
        .d   (wr_state),
        .q   (wr_state_sync)
    );

    dqe_sync #(.WIDTH(POINTER_WIDTH)) u_wr_gray_sync (
        .clk (rd_clk),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    chan_handshake u_rd_handshake (
        .clk       (rd_clk),
        .rst_n     (rd_rst_n),
        .far_rst_n (wr_rst_n),
        .far_state (wr_state_sync),
        .state     (rd_state),
        .running   (rd_running),
        .clear     (rd_clear)
    );

    assign head_valid        = head_held & rd_running;
    assign read              = pop & head_valid;
    assign fetch             = rd_running & (fetch_gray != wr_gray_sync) & (~head_held | read);
    assign fetch_binary_next = fetch_binary + 1'b1;
    assign rd_binary_next    = rd_binary + 1'b1;

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            fetch_index  <= '0;
            fetch_binary <= '0;
            fetch_gray   <= '0;
        end else if (fetch) begin
            fetch_index  <= (fetch_index == LAST_INDEX) ? '0 : fetch_index + 1'b1;
            fetch_binary <= fetch_binary_next;
            fetch_gray   <= fetch_binary_next ^ (fetch_binary_next >> 1);
        end
    end

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (read) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    always_ff @(posedge rd_clk) begin
        if (!rd_running) begin
            head_held <= 1'b0;
        end else if (fetch) begin
            head_held <= 1'b1;
        end else if (read) begin
            head_held <= 1'b0;
        end
    end

    // Loaded only behind the synchronized write pointer
    always_ff @(posedge rd_clk) begin
        if (fetch) begin
            head_entry <= storage[fetch_index];
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // The registered reset is unknown until its first edge, so the checks
    // start once an edge has seen it applied
    logic wr_checks_on = 1'b0;

    always_ff @(posedge wr_clk) begin
        wr_checks_on <= wr_checks_on | ~wr_rst_n;
    end

    // The registered reset is unknown until its first edge, so the checks
    // start once an edge has seen it applied
    logic rd_checks_on = 1'b0;

    always_ff @(posedge rd_clk) begin
        rd_checks_on <= rd_checks_on | ~rd_rst_n;
    end

    assert property (@(posedge wr_clk) disable iff (!wr_rst_n || !wr_checks_on) !(push && wr_running && !room_one))
        else $error("request queue written while full");

    assert property (@(posedge rd_clk) disable iff (!rd_rst_n || !rd_checks_on) !(pop && !head_valid))
        else $error("request queue read while empty");

endmodule
