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
    localparam int PLACES            = REQUESTS + 1;
    localparam int INDEX_WIDTH       = $clog2(LANE_BUFFER_DEPTH);

    function automatic logic [INDEX_WIDTH-1:0] wrap_index(input logic [INDEX_WIDTH:0] sum);
        if (sum >= (INDEX_WIDTH + 1)'(LANE_BUFFER_DEPTH)) begin
            return INDEX_WIDTH'(sum - (INDEX_WIDTH + 1)'(LANE_BUFFER_DEPTH));
        end
        return INDEX_WIDTH'(sum);
    endfunction

    // Entries from one index forward to another, modulo the depth
    function automatic logic [INDEX_WIDTH-1:0] distance(input logic [INDEX_WIDTH-1:0] from,
                                                        input logic [INDEX_WIDTH-1:0] to);
        if (to >= from) begin
            return to - from;
        end
        return INDEX_WIDTH'({1'b0, to} + (INDEX_WIDTH + 1)'(LANE_BUFFER_DEPTH) - {1'b0, from});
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

    logic [INDEX_WIDTH-1:0] tail;

    logic                   write_in;
    logic [63:0]            write_data;
    logic [4:0]             write_slot;
    logic [2:0]             write_frag;
    logic [3:0]             write_word;
    logic                   write_drop;
    logic [2:0]             write_bank;
    logic [INDEX_WIDTH-1:0] grant_index;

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
        if (!rst_n) begin
            tail <= '0;
        end else if (write_in) begin
            tail <= wrap_index({1'b0, tail} + 1'b1);
        end
    end

    // -------------------------------------------------------------------------
    // Request list
    // -------------------------------------------------------------------------

    // The six oldest unwritten entries are held in age order with their bank
    // and half, so that the requests start from flops and this cycle's grant,
    // which arrives late, only compares and shifts. Every entry older than
    // place 0 is written, so the buffer's head is place 0, or the first
    // unlisted entry while the list is empty.
    logic [PLACES-1:0][INDEX_WIDTH-1:0] list_index;
    logic [PLACES-1:0][2:0]             list_bank;
    logic [PLACES-1:0]                  list_half;
    logic [PLACES-1:0]                  list_valid;
    logic [INDEX_WIDTH-1:0]             first_unlisted;
    logic                               unlisted;
    logic                               list_full;

    // Entries from first_unlisted up to the tail wait for room in the list.
    // The buffer is full when its head, place 0, is the tail's entry.
    assign unlisted    = (first_unlisted != tail);
    assign list_full   = list_valid[PLACES-1];
    assign buffer_room = ~(list_valid[0] & (list_index[0] == tail));

    // Grant of this cycle
    logic [PLACES-1:0] granted_place;
    logic [PLACES-1:0] shift;
    logic              removed;

    always_comb begin
        logic taken;
        taken = 1'b0;
        for (int place = 0; place < PLACES; place++) begin
            granted_place[place] = ret_grant_valid & list_valid[place]
                                 & (6'(list_index[place]) == ret_grant_id);
            taken                = taken | granted_place[place];
            shift[place]         = taken;
        end
    end

    assign removed = shift[PLACES-1];

    // Entry that joins at the end: the first unlisted one. A word joins in
    // the cycle after it is stored, as Section 3.3 of the specification
    // times it, so the write path needs no bypass.
    logic       join_ready;
    logic       join_list;
    logic [2:0] join_bank;
    logic       join_half;

    always_comb begin
        join_bank = '0;
        join_half = 1'b0;
        for (int entry = 0; entry < LANE_BUFFER_DEPTH; entry++) begin
            if (first_unlisted == INDEX_WIDTH'(entry)) begin
                join_bank = entry_bank[entry];
                join_half = entry_half[entry];
            end
        end
    end

    assign join_ready = unlisted;
    assign join_list  = join_ready & (removed | ~list_full);

    // Next list, formed both with and without a removal at or before each
    // place, so that the grant only selects
    logic [PLACES-1:0]                  valid_before;
    logic [PLACES-1:0]                  valid_after;
    logic [PLACES-1:0]                  land_kept;
    logic [PLACES-1:0]                  land_shifted;
    logic [PLACES-1:0][INDEX_WIDTH-1:0] index_kept;
    logic [PLACES-1:0][INDEX_WIDTH-1:0] index_shifted;
    logic [PLACES-1:0][2:0]             bank_kept;
    logic [PLACES-1:0][2:0]             bank_shifted;
    logic [PLACES-1:0]                  half_kept;
    logic [PLACES-1:0]                  half_shifted;
    logic [PLACES-1:0]                  valid_kept;
    logic [PLACES-1:0]                  valid_shifted;

    // The joining entry lands on the first free place
    assign valid_before = {list_valid[PLACES-2:0], 1'b1};
    assign valid_after  = {1'b0, list_valid[PLACES-1:1]};
    assign land_kept    = valid_before & ~list_valid;
    assign land_shifted = list_valid & ~valid_after;

    always_comb begin
        index_kept = list_index;
        bank_kept  = list_bank;
        half_kept  = list_half;
        valid_kept = list_valid;

        for (int place = 0; place < PLACES - 1; place++) begin
            index_shifted[place] = list_index[place + 1];
            bank_shifted[place]  = list_bank[place + 1];
            half_shifted[place]  = list_half[place + 1];
            valid_shifted[place] = list_valid[place + 1];
        end
        index_shifted[PLACES-1] = list_index[PLACES-1];
        bank_shifted[PLACES-1]  = list_bank[PLACES-1];
        half_shifted[PLACES-1]  = list_half[PLACES-1];
        valid_shifted[PLACES-1] = 1'b0;

        for (int place = 0; place < PLACES; place++) begin
            if (land_kept[place] && join_ready) begin
                index_kept[place] = first_unlisted;
                bank_kept[place]  = join_bank;
                half_kept[place]  = join_half;
                valid_kept[place] = 1'b1;
            end
            if (land_shifted[place] && join_ready) begin
                index_shifted[place] = first_unlisted;
                bank_shifted[place]  = join_bank;
                half_shifted[place]  = join_half;
                valid_shifted[place] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int place = 0; place < PLACES; place++) begin
            list_index[place] <= shift[place] ? index_shifted[place] : index_kept[place];
            list_bank[place]  <= shift[place] ? bank_shifted[place] : bank_kept[place];
            list_half[place]  <= shift[place] ? half_shifted[place] : half_kept[place];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            list_valid     <= '0;
            first_unlisted <= '0;
        end else begin
            for (int place = 0; place < PLACES; place++) begin
                list_valid[place] <= shift[place] ? valid_shifted[place] : valid_kept[place];
            end
            if (join_list) begin
                first_unlisted <= wrap_index({1'b0, first_unlisted} + 1'b1);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Window flags
    // -------------------------------------------------------------------------

    // near_first marks the places within eight entries of place 0, and
    // near_second those within eight of place 1, which starts the window once
    // this cycle's grant takes place 0. Both are registered, worked out for
    // the next list from this list's flags and a few distances, so that the
    // late grant only selects between flops.
    logic [PLACES-1:0] near_first;
    logic [PLACES-1:0] near_second;
    logic [PLACES-1:0] near_third;
    logic              join_first;
    logic              join_second;
    logic              join_third;

    function automatic logic near(input logic [INDEX_WIDTH-1:0] from, input logic [INDEX_WIDTH-1:0] to);
        return distance(from, to) < INDEX_WIDTH'(WINDOW);
    endfunction

    always_comb begin
        near_third = '0;
        near_third[2] = 1'b1;
        for (int place = 3; place < PLACES; place++) begin
            near_third[place] = near(list_index[2], list_index[place]);
        end
    end

    assign join_first  = ~list_valid[0] | near(list_index[0], first_unlisted);
    assign join_second = ~list_valid[1] | near(list_index[1], first_unlisted);
    assign join_third  = ~list_valid[2] | near(list_index[2], first_unlisted);

    // Flags of each next place: kept, shifted with place 0 taken, shifted
    // with a later place taken
    logic [PLACES-1:0] first_kept;
    logic [PLACES-1:0] first_shifted_head;
    logic [PLACES-1:0] first_shifted;
    logic [PLACES-1:0] second_kept;
    logic [PLACES-1:0] second_shifted_head;
    logic [PLACES-1:0] second_shifted;

    always_comb begin
        for (int place = 0; place < PLACES; place++) begin
            first_kept[place]  = list_valid[place] ? near_first[place] : join_first;
            second_kept[place] = list_valid[place] ? near_second[place] : join_second;
        end
        for (int place = 0; place < PLACES - 1; place++) begin
            first_shifted_head[place]  = list_valid[place + 1] ? near_second[place + 1] : join_second;
            first_shifted[place]       = list_valid[place + 1] ? near_first[place + 1] : join_first;
            second_shifted_head[place] = list_valid[place + 1] ? near_third[place + 1] : join_third;
            second_shifted[place]      = list_valid[place + 1] ? near_second[place + 1] : join_second;
        end
        first_shifted_head[PLACES-1]  = join_second;
        first_shifted[PLACES-1]       = join_first;
        second_shifted_head[PLACES-1] = join_third;
        second_shifted[PLACES-1]      = join_second;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            near_first  <= '0;
            near_second <= '0;
        end else begin
            for (int place = 0; place < PLACES; place++) begin
                if (!shift[place]) begin
                    near_first[place]  <= valid_kept[place] & first_kept[place];
                    near_second[place] <= valid_kept[place] & second_kept[place];
                end else begin
                    near_first[place]  <= valid_shifted[place]
                                        & (granted_place[0] ? first_shifted_head[place] : first_shifted[place]);
                    near_second[place] <= valid_shifted[place]
                                        & (granted_place[0] | granted_place[1] ? second_shifted_head[place]
                                                                              : second_shifted[place]);
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------

    // The first five places left after this cycle's removal
    logic [REQUESTS-1:0]      request_valid;
    logic [REQUESTS-1:0][2:0] request_bank;
    logic [REQUESTS-1:0]      request_half;
    logic [REQUESTS-1:0][5:0] request_id;

    always_comb begin
        for (int request = 0; request < REQUESTS; request++) begin
            if (shift[request]) begin
                request_valid[request] = granted_place[0] ? near_second[request + 1] : near_first[request + 1];
                request_bank[request]  = list_bank[request + 1];
                request_half[request]  = list_half[request + 1];
                request_id[request]    = 6'(list_index[request + 1]);
            end else begin
                request_valid[request] = near_first[request];
                request_bank[request]  = list_bank[request];
                request_half[request]  = list_half[request];
                request_id[request]    = 6'(list_index[request]);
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

    // The registered reset is unknown until its first edge, so the checks
    // start once an edge has seen it applied
    logic checks_on = 1'b0;

    always_ff @(posedge clk) begin
        checks_on <= checks_on | ~rst_n;
    end

    // Return lanes have no back-pressure, so a full buffer loses a word
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(write_in && !buffer_room))
        else $error("lane buffer overflow");

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(word_valid && inject))
        else $error("made-up word collides with a returned word");

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(arrive && tag_empty))
        else $error("word returned with no fragment outstanding");

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) ret_grant_valid |-> removed)
        else $error("grant names an entry that is not listed");

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (list_valid & (list_valid + 1'b1)) == '0)
        else $error("request list not packed from place 0");

    // A stored word waits one cycle to join, so a list with room leaves out
    // at most the word written in the cycle before
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                     unlisted && !list_full |-> wrap_index({1'b0, first_unlisted} + 1'b1) == tail)
        else $error("entry left out of a request list with room");

    for (genvar place = 1; place < PLACES; place++) begin : g_list_order
        assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                         list_valid[place] |-> distance(list_index[0], list_index[place - 1])
                                             < distance(list_index[0], list_index[place]))
            else $error("request list out of age order");
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                     ret_grant_valid |-> ($past(ret_req_valid[0]) && $past(ret_req_id[5:0])   == ret_grant_id)
                                      || ($past(ret_req_valid[1]) && $past(ret_req_id[11:6])  == ret_grant_id)
                                      || ($past(ret_req_valid[2]) && $past(ret_req_id[17:12]) == ret_grant_id)
                                      || ($past(ret_req_valid[3]) && $past(ret_req_id[23:18]) == ret_grant_id)
                                      || ($past(ret_req_valid[4]) && $past(ret_req_id[29:24]) == ret_grant_id))
        else $error("grant names an entry that was not requested in the cycle before");

endmodule
