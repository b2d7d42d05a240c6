// =============================================================================
// chan_lane_capture.sv : return-lane capture, credits and returned count
// =============================================================================

module chan_lane_capture (
    input  logic        clk,
    input  logic        rst_n,

    // Lane pins
    input  logic [63:0] lane_data,
    input  logic [7:0]  lane_ecc,
    input  logic        lane_valid,
    input  logic        lane_refresh_busy,
    input  logic        lane_credit,

    // Drain after a core reset
    input  logic        core_go,
    input  logic        fifo_running,
    input  logic [7:0]  issued_gray,
    output logic        discard,

    // Return FIFO write port
    output logic        push,
    output logic [71:0] push_word,

    // To command issue
    output logic        rd_ready,
    output logic        refresh_busy,
    output logic [7:0]  credit_gray
);

    // -------------------------------------------------------------------------
    // Capture register
    // -------------------------------------------------------------------------

    // Pin-timed flops have no reset and no enable, so only the pin drives D
    logic [63:0] capture_data;
    logic [7:0]  capture_ecc;
    logic        capture_valid;
    logic        capture_refresh_busy;
    logic        capture_credit;

    always_ff @(posedge clk) begin
        capture_data         <= lane_data;
        capture_ecc          <= lane_ecc;
        capture_valid        <= lane_valid;
        capture_refresh_busy <= lane_refresh_busy;
        capture_credit       <= lane_credit;
    end

    assign push         = capture_valid & ~discard;
    assign push_word    = {capture_ecc, capture_data};
    assign refresh_busy = capture_refresh_busy;

    // -------------------------------------------------------------------------
    // Request credits
    // -------------------------------------------------------------------------

    // Credits before ready are ignored
    always_ff @(posedge clk) begin
        rd_ready <= rst_n;
    end

    logic [7:0] credit_binary;
    logic [7:0] credit_binary_next;

    assign credit_binary_next = credit_binary + 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_binary <= '0;
            credit_gray   <= '0;
        end else if (capture_credit && rd_ready) begin
            credit_binary <= credit_binary_next;
            credit_gray   <= credit_binary_next ^ (credit_binary_next >> 1);
        end
    end

    // -------------------------------------------------------------------------
    // Returned fragments
    // -------------------------------------------------------------------------

    // Counted on every valid word, discarded or not, and cleared only by the
    // channel reset, so that the count stays comparable with the issued one.
    logic [3:0] word_count;
    logic [7:0] returned_binary;
    logic [7:0] returned_binary_next;
    logic [7:0] returned_gray;

    assign returned_binary_next = returned_binary + 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_count      <= '0;
            returned_binary <= '0;
            returned_gray   <= '0;
        end else if (capture_valid) begin
            word_count <= word_count + 4'd1;
            if (word_count == 4'd15) begin
                returned_binary <= returned_binary_next;
                returned_gray   <= returned_binary_next ^ (returned_binary_next >> 1);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Drain
    // -------------------------------------------------------------------------

    logic [7:0] issued_gray_sync;
    logic       all_returned;

    dqe_sync #(.WIDTH(8)) u_issued_sync (
        .clk (clk),
        .d   (issued_gray),
        .q   (issued_gray_sync)
    );

    assign all_returned = (returned_gray == issued_gray_sync) & (word_count == '0);

    // Words are dropped from a core reset until the core asks for the drain
    // and every command issued before it has returned. The drop ends only
    // while the return FIFO's write end runs: a channel reset that stops it
    // in the same cycle would otherwise let the core take a request whose
    // tag the channel reset then drops.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            discard <= 1'b1;
        end else if (!core_go) begin
            discard <= 1'b1;
        end else if (all_returned && fifo_running) begin
            discard <= 1'b0;
        end
    end

endmodule
