// =============================================================================
// chan_return_fifo.sv : return-word FIFO from rd_clk to core_clk
// =============================================================================

module chan_return_fifo (
    // Write side, rd_clk
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        push,
    input  logic [71:0] push_word,
    output logic        wr_running,

    // Read side, core_clk
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        pop_enable,
    output logic        pop_valid,
    output logic [71:0] pop_word,
    output logic        rd_running
);

    localparam int DEPTH = 8;

    logic [71:0] storage [DEPTH];

    // -------------------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------------------

    logic [1:0] wr_state;
    logic [1:0] rd_state;
    logic [1:0] rd_state_sync;
    logic       wr_clear;
    logic [3:0] wr_binary;
    logic [3:0] wr_binary_next;
    logic [3:0] wr_gray;
    logic [3:0] rd_gray;
    logic [3:0] rd_gray_sync;
    logic       full;
    logic       write;

    dqe_sync #(.WIDTH(2)) u_rd_state_sync (
        .clk (wr_clk),
        .d   (rd_state),
        .q   (rd_state_sync)
    );

    dqe_sync #(.WIDTH(4)) u_rd_gray_sync (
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

    assign full           = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
    assign write          = push & wr_running & ~full;
    assign wr_binary_next = wr_binary + 4'd1;

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (write) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (write) begin
            storage[wr_binary[2:0]] <= push_word;
        end
    end

    // -------------------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------------------

    logic [1:0] wr_state_sync;
    logic       rd_clear;
    logic [3:0] rd_binary;
    logic [3:0] rd_binary_next;
    logic [3:0] wr_gray_sync;
    logic       empty;
    logic       pop;

    dqe_sync #(.WIDTH(2)) u_wr_state_sync (
        .clk (rd_clk),
        .d   (wr_state),
        .q   (wr_state_sync)
    );

    dqe_sync #(.WIDTH(4)) u_wr_gray_sync (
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

    assign empty          = (rd_gray == wr_gray_sync);
    assign pop            = rd_running & pop_enable & ~empty;
    assign rd_binary_next = rd_binary + 4'd1;

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (pop) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // Output register, loaded only behind the synchronized write pointer
    always_ff @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            pop_valid <= 1'b0;
        end else begin
            pop_valid <= pop;
        end
    end

    always_ff @(posedge rd_clk) begin
        if (pop) begin
            pop_word <= storage[rd_binary[2:0]];
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // The registered reset is unknown until its first edge, so the checks
    // start once an edge has seen it applied
    logic checks_on = 1'b0;

    always_ff @(posedge wr_clk) begin
        checks_on <= checks_on | ~wr_rst_n;
    end

    // The lane has no back-pressure, so a push into a full FIFO loses a word
    assert property (@(posedge wr_clk) disable iff (!wr_rst_n || !checks_on) !(push && wr_running && full))
        else $error("return FIFO written while full");

endmodule
