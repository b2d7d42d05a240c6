// =============================================================================
// chan_lane_buffer.sv : lane word buffer, fragment tags and crossbar requests
// =============================================================================

module chan_lane_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Fragment tags, written as requests are accepted
    input  logic        tag_push,
    input  logic [4:0]  tag_slot,
    input  logic [2:0]  tag_frag,
    output logic        tag_room_one,
    output logic        tag_room_two,
    output logic        tag_empty,

    // Tag of the word leaving the return FIFO
    input  logic        arrive,
    output logic [4:0]  arrive_slot,
    output logic [2:0]  arrive_frag,
    output logic [3:0]  arrive_word,

    // Corrected words
    input  logic        word_valid,
    input  logic [63:0] word_data,
    input  logic [4:0]  word_slot,
    input  logic [2:0]  word_frag,
    input  logic [3:0]  word_index,

    // Completion of dropped fragments
    input  logic        drop_enable,
    output logic        stat_drop,

    // Crossbar
    output logic [4:0]  ret_req_valid,
    output logic [14:0] ret_req_bank,
    output logic [4:0]  ret_req_half,
    output logic [29:0] ret_req_id,
    input  logic        ret_grant_valid,
    input  logic [5:0]  ret_grant_id,
    output logic        ret_wr_valid,
    output logic        ret_wr_drop,
    output logic [7:0]  ret_wr_addr,
    output logic [63:0] ret_wr_data
);

    localparam int LANE_BUFFER_DEPTH = 40;
    localparam int WINDOW            = 8;
    localparam int REQUESTS          = 5;
    localparam int INDEX_WIDTH       = $clog2(LANE_BUFFER_DEPTH);
    localparam int COUNT_WIDTH       = $clog2(LANE_BUFFER_DEPTH + 1);

    localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(LANE_BUFFER_DEPTH);

    function automatic logic [INDEX_WIDTH-1:0] wrap_index(input logic [INDEX_WIDTH:0] sum);
        if (sum >= (INDEX_WIDTH + 1)'(LANE_BUFFER_DEPTH)) begin
            return INDEX_WIDTH'(sum - (INDEX_WIDTH + 1)'(LANE_BUFFER_DEPTH));
        end
        return INDEX_WIDTH'(sum);
    endfunction

    // -------------------------------------------------------------------------
    // Tags and word counter
    // -------------------------------------------------------------------------

    logic [7:0] head_tag;
    logic [3:0] word_counter;
    logic       last_word;
    logic       buffer_room;
    logic       inject;
    logic       advance;
    logic       tag_pop;

    chan_tag_fifo u_tag_fifo (
        .clk      (clk),
        .rst_n    (rst_n),
        .push     (tag_push),
        .push_tag ({tag_slot, tag_frag}),
        .pop      (tag_pop),
        .head_tag (head_tag),
        .empty    (tag_empty),
        .room_one (tag_room_one),
        .room_two (tag_room_two)
    );

    assign arrive_slot = head_tag[7:3];
    assign arrive_frag = head_tag[2:0];
    assign arrive_word = word_counter;

    // Missing words of dropped fragments
    assign last_word = (word_counter == 4'd15);
    assign inject    = drop_enable & ~tag_empty & buffer_room;
    assign advance   = arrive | inject;
    assign tag_pop   = advance & last_word & ~tag_empty;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_counter <= '0;
        end else if (advance) begin
            word_counter <= word_counter + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_drop <= 1'b0;
        end else begin
            stat_drop <= inject & last_word;
        end
    end

    // -------------------------------------------------------------------------
    // Word buffer
    // -------------------------------------------------------------------------

    // Each entry keeps the bank and half of its word rather than the word
    // index, which they determine, so that the requests need no adder.
    logic [LANE_BUFFER_DEPTH-1:0][63:0] entry_data;
    logic [LANE_BUFFER_DEPTH-1:0][4:0]  entry_slot;
    logic [LANE_BUFFER_DEPTH-1:0][2:0]  entry_frag;
    logic [LANE_BUFFER_DEPTH-1:0][2:0]  entry_bank;
    logic [LANE_BUFFER_DEPTH-1:0]       entry_half;
    logic [LANE_BUFFER_DEPTH-1:0]       entry_drop;

    logic [LANE_BUFFER_DEPTH-1:0] written;
    logic [INDEX_WIDTH-1:0]       tail;
    logic [COUNT_WIDTH-1:0]       count;

    logic                   write_in;
    logic [63:0]            write_data;
    logic [4:0]             write_slot;
    logic [2:0]             write_frag;
    logic [3:0]             write_word;
    logic                   write_drop;
    logic [2:0]             write_bank;
    logic [INDEX_WIDTH-1:0] grant_index;

    assign buffer_room = (count < FULL_COUNT);
    assign write_in    = word_valid | inject;
    assign write_data  = word_valid ? word_data : '0;
    assign write_slot  = word_valid ? word_slot : head_tag[7:3];
    assign write_frag  = word_valid ? word_frag : head_tag[2:0];
    assign write_word  = word_valid ? word_index : word_counter;
    assign write_drop  = ~word_valid;
    assign write_bank  = write_word[2:0] + write_frag + write_slot[2:0];
    assign grant_index = ret_grant_id[INDEX_WIDTH-1:0];

    // One clock gate per entry, so that its 77 flops need no load
    // multiplexer. The gate decodes the whole index, because the depth is
    // not a power of two and an index past the last entry must load nothing.
    for (genvar entry = 0; entry < LANE_BUFFER_DEPTH; entry++) begin : g_entry
        logic        load;
        logic        entry_clk;
        logic [63:0] data;
        logic [4:0]  slot;
        logic [2:0]  frag;
        logic [2:0]  bank;
        logic        half;
        logic        drop;

        assign load = write_in & (tail == INDEX_WIDTH'(entry));

        dqe_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= write_data;
            slot <= write_slot;
            frag <= write_frag;
            bank <= write_bank;
            half <= write_word[3];
            drop <= write_drop;
        end

        assign entry_data[entry] = data;
        assign entry_slot[entry] = slot;
        assign entry_frag[entry] = frag;
        assign entry_bank[entry] = bank;
        assign entry_half[entry] = half;
        assign entry_drop[entry] = drop;
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < LANE_BUFFER_DEPTH; entry++) begin
            if (write_in && (tail == INDEX_WIDTH'(entry))) begin
                written[entry] <= 1'b0;
            end
            if (ret_grant_valid && (grant_index == INDEX_WIDTH'(entry))) begin
                written[entry] <= 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Request window
    // -------------------------------------------------------------------------

    // The eight entries from the head are gathered into registers a cycle
    // ahead, so that the request choice starts from flops. A stored word
    // joins the window one cycle later, which saves a bypass.
    logic [WINDOW-1:0][INDEX_WIDTH-1:0] window_index;
    logic [WINDOW-1:0][INDEX_WIDTH-1:0] window_index_next;
    logic [WINDOW+1:0][INDEX_WIDTH-1:0] window_ahead;
    logic [WINDOW-1:0]                  window_live;
    logic [WINDOW-1:0]                  window_written;
    logic [WINDOW-1:0][2:0]             window_bank;
    logic [WINDOW-1:0]                  window_half;
    logic [WINDOW-1:0]                  candidate;
    logic [1:0]                         retire;

    // Written entries leave the head at up to two a cycle, which is more than
    // the one a cycle that can be written, so a backlog clears.
    always_comb begin
        retire = '0;
        if (window_live[0] && window_written[0]) begin
            retire = (window_live[1] && window_written[1]) ? 2'd2 : 2'd1;
        end
    end

    always_comb begin
        for (int offset = 0; offset < WINDOW; offset++) begin
            candidate[offset] = window_live[offset] & ~window_written[offset];
        end
    end

    always_comb begin
        for (int offset = 0; offset < WINDOW; offset++) begin
            window_ahead[offset] = window_index[offset];
        end
        window_ahead[WINDOW]     = wrap_index({1'b0, window_index[WINDOW-1]} + 1'b1);
        window_ahead[WINDOW + 1] = wrap_index({1'b0, window_index[WINDOW-1]} + (INDEX_WIDTH + 1)'(2));
        for (int offset = 0; offset < WINDOW; offset++) begin
            window_index_next[offset] = window_ahead[offset + int'(retire)];
        end
    end

    always_ff @(posedge clk) begin
        for (int offset = 0; offset < WINDOW; offset++) begin
            if (!rst_n) begin
                window_index[offset] <= INDEX_WIDTH'(offset);
            end else begin
                window_index[offset] <= window_index_next[offset];
            end
        end
    end

    // Reads decode the whole index as well, and give zero past the last entry
    logic [WINDOW-1:0]      ahead_written;
    logic [WINDOW-1:0][2:0] ahead_bank;
    logic [WINDOW-1:0]      ahead_half;

    always_comb begin
        for (int offset = 0; offset < WINDOW; offset++) begin
            ahead_written[offset] = 1'b0;
            ahead_bank[offset]    = '0;
            ahead_half[offset]    = 1'b0;
            for (int entry = 0; entry < LANE_BUFFER_DEPTH; entry++) begin
                if (window_index_next[offset] == INDEX_WIDTH'(entry)) begin
                    ahead_written[offset] = written[entry];
                    ahead_bank[offset]    = entry_bank[entry];
                    ahead_half[offset]    = entry_half[entry];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int offset = 0; offset < WINDOW; offset++) begin
            window_written[offset] <= ahead_written[offset]
                                    | (ret_grant_valid & (grant_index == window_index_next[offset]));
            window_bank[offset]    <= ahead_bank[offset];
            window_half[offset]    <= ahead_half[offset];
        end
    end

    // Six oldest candidates
    logic [WINDOW:0][REQUESTS+1:0]      older;
    logic [REQUESTS:0][WINDOW-1:0]      select;
    logic [REQUESTS:0]                  choice_valid;
    logic [REQUESTS:0][INDEX_WIDTH-1:0] choice_index;
    logic [REQUESTS:0][2:0]             choice_bank;
    logic [REQUESTS:0]                  choice_half;

    always_comb begin
        older[0] = '0;
        older[0][0] = 1'b1;
        for (int offset = 0; offset < WINDOW; offset++) begin
            older[offset + 1][0] = 1'b1;
            for (int ahead = 1; ahead <= REQUESTS + 1; ahead++) begin
                older[offset + 1][ahead] = older[offset][ahead] | (candidate[offset] & older[offset][ahead - 1]);
            end
        end
        for (int choice = 0; choice <= REQUESTS; choice++) begin
            for (int offset = 0; offset < WINDOW; offset++) begin
                select[choice][offset] = candidate[offset] & older[offset][choice] & ~older[offset][choice + 1];
            end
        end
    end

    always_comb begin
        for (int choice = 0; choice <= REQUESTS; choice++) begin
            choice_valid[choice] = |select[choice];
            choice_index[choice] = '0;
            choice_bank[choice]  = '0;
            choice_half[choice]  = 1'b0;
            for (int offset = 0; offset < WINDOW; offset++) begin
                if (select[choice][offset]) begin
                    choice_index[choice] = choice_index[choice] | window_index[offset];
                    choice_bank[choice]  = choice_bank[choice] | window_bank[offset];
                    choice_half[choice]  = choice_half[choice] | window_half[offset];
                end
            end
        end
    end

    // This cycle's grant arrives late and is written only at the end of the
    // cycle, so it is taken out of the six candidates last.
    logic [REQUESTS:0]        granted_choice;
    logic [REQUESTS-1:0]      shift;
    logic [REQUESTS-1:0]      request_valid;
    logic [REQUESTS-1:0][2:0] request_bank;
    logic [REQUESTS-1:0]      request_half;
    logic [REQUESTS-1:0][5:0] request_id;

    always_comb begin
        for (int choice = 0; choice <= REQUESTS; choice++) begin
            granted_choice[choice] = ret_grant_valid & (6'(choice_index[choice]) == ret_grant_id);
        end
        for (int request = 0; request < REQUESTS; request++) begin
            shift[request] = 1'b0;
            for (int choice = 0; choice <= request; choice++) begin
                shift[request] = shift[request] | granted_choice[choice];
            end
        end
        for (int request = 0; request < REQUESTS; request++) begin
            if (shift[request]) begin
                request_valid[request] = choice_valid[request + 1];
                request_bank[request]  = choice_bank[request + 1];
                request_half[request]  = choice_half[request + 1];
                request_id[request]    = 6'(choice_index[request + 1]);
            end else begin
                request_valid[request] = choice_valid[request];
                request_bank[request]  = choice_bank[request];
                request_half[request]  = choice_half[request];
                request_id[request]    = 6'(choice_index[request]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ret_req_valid <= '0;
        end else begin
            ret_req_valid <= request_valid;
        end
    end

    always_ff @(posedge clk) begin
        ret_req_bank <= request_bank;
        ret_req_half <= request_half;
        ret_req_id   <= request_id;
    end

    // -------------------------------------------------------------------------
    // Tail and count
    // -------------------------------------------------------------------------

    logic [COUNT_WIDTH-1:0] count_kept;

    assign count_kept = count - COUNT_WIDTH'(retire);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail        <= '0;
            count       <= '0;
            window_live <= '0;
        end else begin
            count <= count_kept + COUNT_WIDTH'(write_in);
            for (int offset = 0; offset < WINDOW; offset++) begin
                window_live[offset] <= (count_kept > COUNT_WIDTH'(offset));
            end
            if (write_in) begin
                tail <= wrap_index({1'b0, tail} + 1'b1);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Granted word
    // -------------------------------------------------------------------------

    logic [63:0] granted_data;
    logic [4:0]  granted_slot;
    logic [2:0]  granted_frag;
    logic        granted_drop;

    always_comb begin
        granted_data = '0;
        granted_slot = '0;
        granted_frag = '0;
        granted_drop = 1'b0;
        for (int entry = 0; entry < LANE_BUFFER_DEPTH; entry++) begin
            if (grant_index == INDEX_WIDTH'(entry)) begin
                granted_data = entry_data[entry];
                granted_slot = entry_slot[entry];
                granted_frag = entry_frag[entry];
                granted_drop = entry_drop[entry];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ret_wr_valid <= 1'b0;
            ret_wr_drop  <= 1'b0;
            ret_wr_addr  <= '0;
        end else begin
            ret_wr_valid <= ret_grant_valid;
            if (ret_grant_valid) begin
                ret_wr_drop <= granted_drop;
                ret_wr_addr <= {granted_slot, granted_frag};
            end
        end
    end

    // No load enable on the data: the grant arrives late in the cycle, and
    // the top reads the word only with ret_wr_valid.
    always_ff @(posedge clk) begin
        ret_wr_data <= granted_data;
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    logic [INDEX_WIDTH:0] grant_offset;
    logic                 grant_live;

    assign grant_offset = (grant_index >= window_index[0])
                        ? {1'b0, grant_index - window_index[0]}
                        : {1'b0, grant_index} + (INDEX_WIDTH + 1)'(LANE_BUFFER_DEPTH) - {1'b0, window_index[0]};
    assign grant_live   = (grant_offset < (INDEX_WIDTH + 1)'(count));

    // Return lanes have no back-pressure, so a full buffer loses a word
    assert property (@(posedge clk) disable iff (!rst_n) !(write_in && !buffer_room))
        else $error("lane buffer overflow");

    assert property (@(posedge clk) disable iff (!rst_n) !(word_valid && inject))
        else $error("made-up word collides with a returned word");

    assert property (@(posedge clk) disable iff (!rst_n) !(arrive && tag_empty))
        else $error("word returned with no fragment outstanding");

    assert property (@(posedge clk) disable iff (!rst_n)
                     ret_grant_valid |-> (ret_grant_id < 6'(LANE_BUFFER_DEPTH)) && grant_live && !written[grant_index])
        else $error("grant names an entry that is empty or already written");

    assert property (@(posedge clk) disable iff (!rst_n)
                     ret_grant_valid |-> ($past(ret_req_valid[0]) && $past(ret_req_id[5:0])   == ret_grant_id)
                                      || ($past(ret_req_valid[1]) && $past(ret_req_id[11:6])  == ret_grant_id)
                                      || ($past(ret_req_valid[2]) && $past(ret_req_id[17:12]) == ret_grant_id)
                                      || ($past(ret_req_valid[3]) && $past(ret_req_id[23:18]) == ret_grant_id)
                                      || ($past(ret_req_valid[4]) && $past(ret_req_id[29:24]) == ret_grant_id))
        else $error("grant names an entry that was not requested in the cycle before");

endmodule
