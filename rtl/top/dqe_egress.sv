// =============================================================================
// dqe_egress.sv : in-order page reader and egress port
// =============================================================================

module dqe_egress (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Oldest page and its slot
    input  logic             head_valid,
    input  logic [4:0]       head_slot,
    input  logic             head_complete,
    input  logic [7:0]       head_dropped,
    input  logic             head_error,
    input  logic [5:0]       head_queue,
    output logic             release_valid,
    output logic [4:0]       release_slot,

    // Bank reads, [half][bank]
    output logic [1:0][7:0]  read_mask,
    output logic [1:0][7:0]  read_enable,
    output logic [7:0]       read_address,
    input  logic [7:0][63:0] read_data,

    // Egress port
    output logic             egr_valid,
    output logic [255:0]     egr_data,
    output logic [5:0]       egr_queue,
    output logic             egr_start,
    output logic             egr_end,
    output logic             egr_error,
    input  logic             egr_ready,

    output logic             page_sent,
    output logic             idle
);

    // Beats between read decision and port, in the output FIFO and register
    localparam int BEATS = 8;

    // -------------------------------------------------------------------------
    // Read decision
    // -------------------------------------------------------------------------

    logic [4:0]      beat;
    logic [3:0]      reserved;
    logic            taken_last;
    logic            issue;
    logic [2:0]      fragment;
    logic [2:0]      start_bank;
    logic [1:0][7:0] plan_mask;

    // A beat is read only against a free place at the port. Places come back
    // a cycle after the beat is taken, because egr_ready arrives too late for
    // this logic.
    assign issue      = head_valid & head_complete & (reserved < 4'(BEATS));
    assign fragment   = beat[4:2];
    assign start_bank = head_slot[2:0] + fragment + {beat[0], 2'b00};

    // A beat reads the four banks from start_bank upward
    always_comb begin
        for (int half = 0; half < 2; half++) begin
            for (int bank = 0; bank < 8; bank++) begin
                plan_mask[half][bank] = issue
                                      & (beat[1] == 1'(half))
                                      & (3'(bank) - start_bank < 3'd4);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat     <= '0;
            reserved <= '0;
        end else begin
            if (issue) begin
                beat <= beat + 5'd1;
            end
            reserved <= reserved + 4'(issue) - 4'(taken_last);
        end
    end

    assign release_valid = issue & (beat == 5'd31);
    assign release_slot  = head_slot;

    // -------------------------------------------------------------------------
    // Read pipeline
    // -------------------------------------------------------------------------

    // Stage 1 gives the crossbar the SRAMs read two cycles later. Stage 3
    // drives the SRAMs. Data returns in stage 4.
    logic       valid1;
    logic [4:0] slot1;
    logic [2:0] fragment1;
    logic [2:0] start_bank1;
    logic       zero1;
    logic [5:0] queue1;
    logic       first1;
    logic       last1;
    logic       error1;

    logic            valid2;
    logic [1:0][7:0] mask2;
    logic [4:0]      slot2;
    logic [2:0]      fragment2;
    logic [2:0]      start_bank2;
    logic            zero2;
    logic [5:0]      queue2;
    logic            first2;
    logic            last2;
    logic            error2;

    logic       valid3;
    logic [2:0] start_bank3;
    logic       zero3;
    logic [5:0] queue3;
    logic       first3;
    logic       last3;
    logic       error3;

    logic            valid4;
    logic [3:0][7:0] word_select;
    logic [5:0]      queue4;
    logic            first4;
    logic            last4;
    logic            error4;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1      <= 1'b0;
            read_mask   <= '0;
            valid2      <= 1'b0;
            mask2       <= '0;
            valid3      <= 1'b0;
            read_enable <= '0;
            valid4      <= 1'b0;
            word_select <= '0;
        end else begin
            valid1    <= issue;
            read_mask <= plan_mask;

            valid2 <= valid1;
            mask2  <= read_mask;

            valid3      <= valid2;
            read_enable <= mask2;

            valid4 <= valid3;
            for (int word = 0; word < 4; word++) begin
                for (int bank = 0; bank < 8; bank++) begin
                    word_select[word][bank] <= valid3
                                             & ~zero3
                                             & (3'(bank) - start_bank3 == 3'(word));
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        slot1       <= head_slot;
        fragment1   <= fragment;
        start_bank1 <= start_bank;
        zero1       <= head_dropped[fragment];
        queue1      <= head_queue;
        first1      <= beat == 5'd0;
        last1       <= beat == 5'd31;
        error1      <= head_error;
    end

    always_ff @(posedge clk) begin
        slot2       <= slot1;
        fragment2   <= fragment1;
        start_bank2 <= start_bank1;
        zero2       <= zero1;
        queue2      <= queue1;
        first2      <= first1;
        last2       <= last1;
        error2      <= error1;

        read_address <= {slot2, fragment2};
        start_bank3  <= start_bank2;
        zero3        <= zero2;
        queue3       <= queue2;
        first3       <= first2;
        last3        <= last2;
        error3       <= error2;

        queue4 <= queue3;
        first4 <= first3;
        last4  <= last3;
        error4 <= error3;
    end

    // Bank-to-word rotation, zero for a dropped fragment
    logic [255:0] incoming_data;

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            incoming_data[64*word +: 64] = '0;
            for (int bank = 0; bank < 8; bank++) begin
                incoming_data[64*word +: 64] = incoming_data[64*word +: 64]
                                             | ({64{word_select[word][bank]}} & read_data[bank]);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Output FIFO
    // -------------------------------------------------------------------------

    localparam int ENTRIES = BEATS - 1;
    localparam int WIDTH   = 256 + 6 + 2;

    logic [WIDTH-1:0]              incoming_beat;
    logic [ENTRIES-1:0][WIDTH-1:0] fifo_entry;
    logic [ENTRIES-1:0]            fifo_write_slot;
    logic [ENTRIES-1:0]            fifo_read_slot;
    logic [2:0]                    fifo_count;
    logic [WIDTH-1:0]              fifo_head;
    logic                          fifo_empty;
    logic                          advance;
    logic                          take_fifo;
    logic                          take_incoming;
    logic                          push;

    assign incoming_beat = {incoming_data, queue4, first4, last4};
    assign fifo_empty    = fifo_count == 3'd0;

    // egr_ready arrives late and steers only these selects
    assign advance       = ~egr_valid | egr_ready;
    assign take_fifo     = advance & ~fifo_empty;
    assign take_incoming = advance & fifo_empty & valid4;
    assign push          = valid4 & ~(advance & fifo_empty);

    logic [ENTRIES-1:0] fifo_error;
    logic               fifo_head_error;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry_beat;
        logic             entry_error;

        dqe_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push & fifo_write_slot[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_beat  <= incoming_beat;
            entry_error <= error4;
        end

        assign fifo_entry[entry] = entry_beat;
        assign fifo_error[entry] = entry_error;
    end

    always_comb begin
        fifo_head = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            fifo_head = fifo_head | ({WIDTH{fifo_read_slot[entry]}} & fifo_entry[entry]);
        end
    end

    assign fifo_head_error = |(fifo_read_slot & fifo_error);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_write_slot <= ENTRIES'(1);
            fifo_read_slot  <= ENTRIES'(1);
            fifo_count      <= '0;
        end else begin
            if (push) begin
                fifo_write_slot <= {fifo_write_slot[ENTRIES-2:0], fifo_write_slot[ENTRIES-1]};
            end
            if (take_fifo) begin
                fifo_read_slot <= {fifo_read_slot[ENTRIES-2:0], fifo_read_slot[ENTRIES-1]};
            end
            fifo_count <= fifo_count + 3'(push) - 3'(take_fifo);
        end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            egr_valid <= 1'b0;
            egr_queue <= '0;
            egr_start <= 1'b0;
            egr_end   <= 1'b0;
            egr_error <= 1'b0;
        end else begin
            if (advance) begin
                egr_valid <= ~fifo_empty | valid4;
            end
            if (take_fifo) begin
                {egr_queue, egr_start, egr_end} <= fifo_head[7:0];
                egr_error                       <= fifo_head_error;
            end else if (take_incoming) begin
                {egr_queue, egr_start, egr_end} <= incoming_beat[7:0];
                egr_error                       <= error4;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_fifo) begin
            egr_data <= fifo_head[WIDTH-1:8];
        end else if (take_incoming) begin
            egr_data <= incoming_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_last <= 1'b0;
            page_sent  <= 1'b0;
        end else begin
            taken_last <= egr_valid & egr_ready;
            page_sent  <= egr_valid & egr_ready & egr_end;
        end
    end

    assign idle = reserved == 4'd0;

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    // Release bound: a slot that completes while its page is the oldest, with
    // nothing of an earlier page left in the pipeline, must show its first
    // beat within 8 cycles of its last bank write. The complete flag rises
    // two cycles after that write.
    logic       complete_last;
    logic       watch;
    logic [2:0] watch_left;

    always @(posedge clk) begin
        if (!rst_n) begin
            complete_last <= 1'b0;
            watch         <= 1'b0;
            watch_left    <= '0;
        end else begin
            complete_last <= head_valid & head_complete;
            if (head_valid && head_complete && !complete_last && beat == 5'd0 && reserved == 4'd0) begin
                watch      <= 1'b1;
                watch_left <= 3'd5;
            end else if (watch) begin
                if (egr_valid && egr_start) begin
                    watch <= 1'b0;
                end else begin
                    assert (watch_left != 3'd0)
                        else $error("page not started 8 cycles after its slot completed");
                    watch      <= watch_left != 3'd0;
                    watch_left <= watch_left - 3'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && fifo_count == 3'(ENTRIES) && !take_fifo))
                else $error("output FIFO overflow");
            assert (reserved <= 4'(BEATS))
                else $error("more beats reserved than places");
        end
    end

endmodule
