// =============================================================================
// tb_bench_pkg.sv : testbench codes, memory contents and shared state
// =============================================================================

`timescale 1ns/1ps

package tb_bench_pkg;

    // -------------------------------------------------------------------------
    // Run control
    // -------------------------------------------------------------------------

    int error_count = 0;

    function automatic void tb_fail(input string text);
        error_count++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
        if (error_count >= 10) begin
            $display("BENCH FAIL: stopped after %0d errors", error_count);
            $finish;
        end
    endfunction

    function automatic void tb_note(input string text);
        $display("[%0.3f ns] %s", $realtime, text);
    endfunction

    // Plusargs are read once into variables at the start of the run. A plusarg
    // read inside a constructor argument was folded to a constant in the
    // sign-off simulator's build.
    int unsigned seed_value     = 1;
    bit          verbose        = 0;
    real         core_period_ns = 0.941;

    function automatic void read_plusargs();
        if (!$value$plusargs("seed=%d", seed_value))
            seed_value = 1;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.941;
        verbose = $test$plusargs("verbose");
    endfunction

    // Core clock edges after from, up to and including to
    function automatic int core_edges(input realtime from, input realtime to);
        return int'($ceil((to - from) / core_period_ns - 0.001));
    endfunction

    // -------------------------------------------------------------------------
    // Random numbers
    // -------------------------------------------------------------------------

    // Own generator, so that a seed gives the same traffic in every simulator
    class tb_random;
        logic [63:0] state;

        function new(input int unsigned seed, input int unsigned stream);
            state = {32'(seed), 32'(stream)} ^ 64'h9E37_79B9_7F4A_7C15;
            void'(next());
        endfunction

        function logic [63:0] next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state;
        endfunction

        function int range(input int low, input int high);
            if (high <= low)
                return low;
            return low + int'(next() % 64'(high - low + 1));
        endfunction

        function bit chance(input int permille);
            return int'(next() % 64'd1000) < permille;
        endfunction

        function real real_range(input real low, input real high);
            return low + (high - low) * real'(next() % 64'd1000001) / 1000000.0;
        endfunction
    endclass

    // -------------------------------------------------------------------------
    // SEC-DED (72,64) code
    // -------------------------------------------------------------------------

    // Codeword position of data bit i, the (i+1)-th integer from 3 upward
    // that is not a power of two
    function automatic int data_position(input int bit_index);
        int position = 2;
        int found = -1;
        while (found < bit_index) begin
            position++;
            if ((position & (position - 1)) != 0)
                found++;
        end
        return position;
    endfunction

    function automatic logic [7:0] secded_encode(input logic [63:0] data);
        logic [7:0] check = '0;
        for (int i = 0; i < 64; i++) begin
            int position = data_position(i);
            for (int j = 0; j < 7; j++)
                if (position[j])
                    check[j] ^= data[i];
        end
        check[7] = (^data) ^ (^check[6:0]);
        return check;
    endfunction

    localparam int DECODE_CLEAN  = 0;
    localparam int DECODE_SINGLE = 1;
    localparam int DECODE_DOUBLE = 2;

    // Returns the case of the decoding table and the data that leaves
    function automatic int secded_decode(input  logic [63:0] data,
                                         input  logic [7:0]  check,
                                         output logic [63:0] corrected);
        logic [6:0] syndrome;
        logic       parity;
        corrected = data;
        syndrome  = secded_encode(data)[6:0] ^ check[6:0];
        parity    = (^data) ^ (^check);
        if (!parity)
            return (syndrome == 0) ? DECODE_CLEAN : DECODE_DOUBLE;
        if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0)
            return DECODE_SINGLE;
        for (int i = 0; i < 64; i++)
            if (data_position(i) == int'(syndrome)) begin
                corrected[i] = ~data[i];
                return DECODE_SINGLE;
            end
        return DECODE_DOUBLE;
    endfunction

    // -------------------------------------------------------------------------
    // Egress ready patterns
    // -------------------------------------------------------------------------

    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_BURSTS = 2;
    localparam int READY_TOGGLE = 3;

    // -------------------------------------------------------------------------
    // HBM contents
    // -------------------------------------------------------------------------

    // Word w of the fragment that PC pc holds at a page pointer. Never zero, so
    // that a dropped fragment can be told from data.
    function automatic logic [63:0] memory_word(input int pc, input logic [33:0] page, input int word);
        logic [63:0] mix;
        mix = 64'(page) * 64'h9E37_79B9_7F4A_7C15 + 64'(pc) * 64'hC2B2_AE3D_27D4_EB4F + 64'(word) * 64'h1656_67B1_9E37_79F9;
        mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
        mix = mix ^ (mix >> 31);
        if (mix == 0)
            mix = 64'h1;
        return mix;
    endfunction

    function automatic longint word_key(input int pc, input logic [33:0] page, input int word);
        return longint'({pc[2:0], page, word[3:0]});
    endfunction

    // -------------------------------------------------------------------------
    // Page record
    // -------------------------------------------------------------------------

    class tb_page;
        int          number;
        logic [5:0]  queue;
        logic [33:0] pointer;
        int          offset;
        int          slot = -1;
        bit          commanded    [8];
        bit          returned     [8];
        realtime     returned_at  [8];
        bit          drop_allowed [8];
        bit          either       [8];
        bit          late         [8];
        bit          uncorrectable;
        realtime     first_error_at;
        realtime     last_error_at;
        realtime     started_at;
        string       after_reset = "";
        realtime     pulse_at;

        function int pc_of(input int fragment);
            return (offset + fragment) % 8;
        endfunction

        function int fragment_of(input int pc);
            return (pc - offset + 8) % 8;
        endfunction
    endclass

    // -------------------------------------------------------------------------
    // Controller state of one PC
    // -------------------------------------------------------------------------

    class tb_lane_state;
        // Settings
        real     latency_min   = 60.0;
        real     latency_max   = 120.0;
        int      gap_permille  = 0;
        int      credit_delay_min = 2;
        int      credit_delay_max = 12;
        int      initial_credits  = 16;
        int      initial_wait     = 0;
        bit      hold_last_word;
        realtime refresh_from[$];
        realtime refresh_to[$];
        tb_random random_source;

        // Outstanding fragments, in command order
        tb_page  return_page[$];
        int      return_fragment[$];
        realtime return_due[$];
        realtime return_issued[$];
        int      word;

        // Link state
        int      sequence_number;
        int      credits_held;
        longint  credit_due[$];
        int      credits_ready;
        int      edges_since_reset;
        bit      initial_sent;

        // Refresh hold
        bit      busy_high;
        realtime busy_rise;
        int      commands_after_rise;
        int      most_after_rise;
        int      refresh_periods;

        // Figures
        realtime max_latency;

        function void clear();
            return_page.delete();
            return_fragment.delete();
            return_due.delete();
            return_issued.delete();
            word = 0;
            sequence_number = 0;
            credits_held = 0;
            credit_due.delete();
            credits_ready = 0;
            edges_since_reset = 0;
            initial_sent = 0;
            busy_high = 0;
            commands_after_rise = 0;
        endfunction

        function bit idle();
            return return_page.size() == 0;
        endfunction

        function void add_refresh(input realtime from, input realtime to);
            refresh_from.push_back(from);
            refresh_to.push_back(to);
        endfunction

        function bit refresh_now(input realtime now);
            while (refresh_to.size() > 0 && refresh_to[0] <= now) begin
                void'(refresh_from.pop_front());
                void'(refresh_to.pop_front());
            end
            return refresh_from.size() > 0 && refresh_from[0] <= now;
        endfunction
    endclass

    // -------------------------------------------------------------------------
    // Bench state shared by the models and the scoreboard
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic [2:0]  pc;
        logic [5:0]  queue_id;
        logic [4:0]  slot;
        logic [33:0] page;
    } tb_capture;

    // A credit taken this long after a channel reset pin falls may still lose
    // its fragments of that channel. The window covers a phy_clk cycle, the
    // core side's two-flop synchronizer and the req_ready register.
    localparam real LATE_CREDIT_WINDOW = 6.0;

    class tb_book;
        // Queue manager settings and plan
        logic [5:0]   plan_queue[$];
        logic [33:0]  plan_page[$];
        int           plan_gap[$];
        bit           queue_locked[64];

        // Egress sink settings
        int           ready_mode;
        int           ready_permille = 500;
        bit           egress_hold;

        tb_lane_state lane[8];

        // Expected pages, in credit order, not yet started on egress
        tb_page       pages[$];
        tb_page       pending[8][$];
        tb_page       stale[8][$];
        realtime      stale_until;
        bit           skip_allowed[8];
        int           offset[64];
        int           accepted;
        realtime      channel_reset_at[4];
        int           late_drops;
        realtime      core_reset_at;
        tb_page       pulse_credits[$];

        // Register-visible counts since reset or clear
        realtime      credit_times[$];
        realtime      page_end_times[$];
        realtime      credits_floor;
        realtime      pages_floor;
        int           dropped_count;
        int           sec_count[8];
        int           ded_count[8];
        bit           capture_valid;
        realtime      capture_at;
        tb_capture    capture_choices[$];

        // Error injection, flip mask {check, data} by word_key, and flips for
        // word 15 of whichever fragment of a page returns last
        logic [71:0]  injection[longint];
        logic [71:0]  last_word_flip[logic [33:0]];

        // Figures
        longint       core_cycle;
        longint       start_cycle[$];
        int           beats_taken;
        int           stall_cycles;
        realtime      latency_from;
        int           egress_beat;
        bit           streaming;
        tb_page       current;
        bit           zero_fragment;
        int           pages_left;
        int           zero_fragments;
        tb_page       last_started;

        // Damage flag of the page on egress
        logic         error_seen;
        bit           error_open;
        bit           page_dropped;
        bit           last_valid;
        bit           last_damaged;
        int           slot_history[32];
        string        core_restart;
        bit           channel_restarted[4];

        // Damaged and clean pages seen on egress
        int           damaged_pages;
        int           drop_damaged;
        int           clean_pages;
        int           clean_after_damaged;
        int           damaged_reuse;
        int           clean_reuse;
        int           first_clean;
        int           first_damaged;
        int           least_lead = -1;

        tb_random     sink_random;

        function new();
            foreach (lane[pc]) begin
                lane[pc] = new();
                lane[pc].random_source = new(seed_value, 100 + pc);
            end
            sink_random = new(seed_value, 200);
            foreach (slot_history[slot])
                slot_history[slot] = -1;
        endfunction

        // ---------------------------------------------------------------------
        // Credits and offsets
        // ---------------------------------------------------------------------

        function void add_credit(input logic [5:0] queue_id, input logic [33:0] page, input int gap);
            plan_queue.push_back(queue_id);
            plan_page.push_back(page);
            plan_gap.push_back(gap);
        endfunction

        function void accept(input logic [5:0] queue_id, input logic [33:0] page);
            tb_page record = new();
            record.number   = accepted;
            record.queue    = queue_id;
            record.pointer  = page;
            record.offset   = offset[queue_id];
            offset[queue_id] = (offset[queue_id] + 1) % 8;
            accepted++;
            record.after_reset = core_restart;
            core_restart = "";

            // Credits inside a channel reset's window
            foreach (channel_reset_at[channel])
                if (channel_reset_at[channel] > 0 && $realtime - channel_reset_at[channel] < LATE_CREDIT_WINDOW)
                    for (int lane_index = 0; lane_index < 2; lane_index++) begin
                        record.drop_allowed[record.fragment_of(2 * channel + lane_index)] = 1;
                        record.late[record.fragment_of(2 * channel + lane_index)] = 1;
                    end
            credit_times.push_back($realtime);
            pages.push_back(record);
            for (int fragment = 0; fragment < 8; fragment++)
                pending[record.pc_of(fragment)].push_back(record);
        endfunction

        // The credit just accepted was taken at the first edge after a core
        // reset pulse that no edge saw
        function void mark_pulse_credit();
            tb_page record = pages[pages.size() - 1];
            record.pulse_at = core_reset_at;
            pulse_credits.push_back(record);
            if (verbose)
                tb_note($sformatf("page %0d (queue %0d, page %h): credit taken at the first edge after the core_rst_n pulse at %0.3f ns",
                                  record.number, record.queue, record.pointer, core_reset_at));
        endfunction

        // The last credit accepted, whose page will never leave, so that the
        // pages after it are checked as usual
        function void forget_page(input tb_page record);
            offset[record.queue] = record.offset;
            foreach (pages[i])
                if (pages[i] == record) begin
                    pages.delete(i);
                    break;
                end
            foreach (pending[pc])
                foreach (pending[pc][i])
                    if (pending[pc][i] == record) begin
                        pending[pc].delete(i);
                        break;
                    end
        endfunction

        // Whether every fragment of every page in flight is back at the pins
        function bit all_returned();
            foreach (pages[i])
                foreach (pages[i].returned[k])
                    if (!pages[i].returned[k])
                        return 0;
            return plan_queue.size() == 0;
        endfunction

        // Whether every accepted page of a queue has reached the scheduler,
        // seen by one of its commands
        function bit queue_scheduled(input int queue_id);
            foreach (pages[i])
                if (pages[i].queue == queue_id) begin
                    bit any = 0;
                    foreach (pages[i].commanded[k])
                        any |= pages[i].commanded[k];
                    if (!any)
                        return 0;
                end
            return 1;
        endfunction

        // ---------------------------------------------------------------------
        // Resets
        // ---------------------------------------------------------------------

        // Commands that the partition already had under way may still leave
        // for a short time after the core reset, so they are kept aside
        function void core_reset();
            core_reset_at = $realtime;
            for (int pc = 0; pc < 8; pc++) begin
                stale[pc] = pending[pc];
                pending[pc].delete();
                skip_allowed[pc] = 0;
            end
            stale_until = $realtime + 20.0;
            core_restart = "core reset";
            pages.delete();
            foreach (offset[q])
                offset[q] = 0;
            credits_floor = $realtime;
            pages_floor = $realtime;
            dropped_count = 0;
            zero_fragments = 0;
            foreach (sec_count[pc]) begin
                sec_count[pc] = 0;
                ded_count[pc] = 0;
            end
            capture_valid = 0;
        endfunction

        // Fragments of the channel's PCs that had not fully returned at the
        // pins may leave as zeros. Those whose last word arrived within the
        // window before the reset may leave either way.
        function void channel_reset(input int channel, input realtime window);
            realtime now = $realtime;
            channel_reset_at[channel] = now;
            foreach (pages[i])
                for (int lane_index = 0; lane_index < 2; lane_index++) begin
                    int pc = 2 * channel + lane_index;
                    int fragment = pages[i].fragment_of(pc);
                    if (!pages[i].returned[fragment])
                        pages[i].drop_allowed[fragment] = 1;
                    else if (now - pages[i].returned_at[fragment] < window)
                        pages[i].either[fragment] = 1;
                end
            for (int lane_index = 0; lane_index < 2; lane_index++) begin
                int pc = 2 * channel + lane_index;
                skip_allowed[pc] = 1;
                for (int i = 0; i < pending[pc].size(); i++)
                    pending[pc][i].drop_allowed[pending[pc][i].fragment_of(pc)] = 1;
                lane[pc].clear();
            end
        endfunction

        // The first command of the channel after its reset names the first
        // page that the reset left untouched
        function void channel_restart(input int channel);
            if (accepted > 0)
                channel_restarted[channel] = 1;
        endfunction

        function bit lanes_idle();
            foreach (lane[pc])
                if (!lane[pc].idle())
                    return 0;
            return 1;
        endfunction

        function realtime last_channel_reset();
            realtime latest = 0;
            foreach (channel_reset_at[channel])
                if (channel_reset_at[channel] > latest)
                    latest = channel_reset_at[channel];
            return latest;
        endfunction

        // Events counted by a counter since its floor (reset or clear)
        function int count_since(input realtime times[$], input realtime floor);
            int count = 0;
            foreach (times[i])
                if (times[i] >= floor)
                    count++;
            return count;
        endfunction

        function int credits_count();
            return count_since(credit_times, credits_floor);
        endfunction

        function int pages_count();
            return count_since(page_end_times, pages_floor);
        endfunction

        // ---------------------------------------------------------------------
        // Commands
        // ---------------------------------------------------------------------

        // Finds the page that a command names on PC pc, in order. Returns null
        // and reports when the command was not expected.
        function tb_page take_command(input int pc, input logic [33:0] page, input int fragment,
                                      input logic [5:0] queue_id, input int slot);
            tb_page record;
            int     found = -1;
            for (int i = 0; i < pending[pc].size(); i++)
                if (pending[pc][i].pointer == page && pending[pc][i].queue == queue_id
                        && pending[pc][i].fragment_of(pc) == fragment) begin
                    found = i;
                    break;
                end
            if (found < 0) begin
                if (stale[pc].size() > 0 && $realtime < stale_until && stale[pc][0].pointer == page
                        && stale[pc][0].queue == queue_id && stale[pc][0].fragment_of(pc) == fragment)
                    return stale[pc].pop_front();
                tb_fail($sformatf("PC%0d: command for page %h queue %0d fragment %0d was not expected (next expected page %s)",
                                  pc, page, queue_id, fragment, pending[pc].size() ? $sformatf("%h", pending[pc][0].pointer) : "none"));
                return null;
            end
            for (int i = 0; i < found; i++)
                if (!skip_allowed[pc] || !pending[pc][0].drop_allowed[pending[pc][0].fragment_of(pc)]) begin
                    tb_fail($sformatf("PC%0d: command for page %h skips page %h, which is still expected",
                                      pc, page, pending[pc][0].pointer));
                    return null;
                end else
                    void'(pending[pc].pop_front());
            skip_allowed[pc] = 0;
            record = pending[pc].pop_front();
            record.commanded[fragment]    = 1;
            record.drop_allowed[fragment] = 0;
            if (record.slot < 0) begin
                foreach (pages[i])
                    if (pages[i] != record && pages[i].slot == slot)
                        tb_fail($sformatf("PC%0d: page %h uses slot %0d, which page %h still holds",
                                          pc, page, slot, pages[i].pointer));
                record.slot = slot;
            end else if (record.slot != slot)
                tb_fail($sformatf("PC%0d: page %h named slot %0d, its other commands slot %0d",
                                  pc, page, slot, record.slot));
            return record;
        endfunction

        // ---------------------------------------------------------------------
        // Controller model
        // ---------------------------------------------------------------------

        // A command taken from the link on the falling edge of cmd_clk
        function void lane_command(input int pc, input logic [65:0] link, input realtime launched,
                                   input real latency, input longint credit_cycle);
            tb_lane_state state    = lane[pc];
            int           fragment = int'(link[29:27]);
            tb_page       record;

            if (int'(link[15:8]) != state.sequence_number)
                tb_fail($sformatf("PC%0d: command seq %0d, expected %0d", pc, link[15:8], state.sequence_number));
            state.sequence_number = (state.sequence_number + 1) % 256;

            if (state.credits_held <= 0)
                tb_fail($sformatf("PC%0d: command without a credit", pc));
            else
                state.credits_held--;

            if (state.busy_high && launched > state.busy_rise) begin
                state.commands_after_rise++;
                if (state.commands_after_rise > state.most_after_rise)
                    state.most_after_rise = state.commands_after_rise;
                if (state.commands_after_rise > 4)
                    tb_fail($sformatf("PC%0d: command %0d after refresh_busy rose at %0.3f ns",
                                      pc, state.commands_after_rise, state.busy_rise));
            end

            if (verbose)
                tb_note($sformatf("PC%0d command page %h fragment %0d queue %0d slot %0d seq %0d", pc, link[63:30],
                                  fragment, link[26:21], link[20:16], link[15:8]));
            record = take_command(pc, link[63:30], fragment, link[26:21], int'(link[20:16]));
            if (record != null && channel_restarted[pc / 2]) begin
                channel_restarted[pc / 2] = 0;
                if (record.after_reset == "")
                    record.after_reset = $sformatf("channel %0d reset", pc / 2);
            end
            state.return_page.push_back(record);
            state.return_fragment.push_back(fragment);
            state.return_due.push_back(launched + latency);
            state.return_issued.push_back(launched);
            state.credit_due.push_back(credit_cycle);
        endfunction

        // The lane as the partition samples it on the rising edge of rd_clk
        function void lane_sample(input int pc, input bit credit, input bit refresh_busy);
            tb_lane_state state = lane[pc];
            state.edges_since_reset++;
            if (credit)
                state.credits_held++;
            if (refresh_busy && !state.busy_high) begin
                state.busy_rise = $realtime;
                state.commands_after_rise = 0;
                state.refresh_periods++;
            end
            state.busy_high = refresh_busy;
        endfunction

        // Lane outputs for the next rising edge of rd_clk, at sample_time
        function void lane_drive(input int pc, input realtime sample_time, input longint rd_cycle, input bit gap,
                                 output logic [63:0] data, output logic [7:0] check, output logic valid,
                                 output logic credit, output logic refresh_busy);
            tb_lane_state state = lane[pc];

            refresh_busy = state.refresh_now(sample_time);

            // Initial credits from the first cycle that the reset rule allows
            if (!state.initial_sent && state.edges_since_reset >= 8 + state.initial_wait) begin
                state.initial_sent = 1;
                state.credits_ready += state.initial_credits;
            end
            for (int i = state.credit_due.size() - 1; i >= 0; i--)
                if (state.credit_due[i] <= rd_cycle) begin
                    state.credit_due.delete(i);
                    state.credits_ready++;
                end
            credit = state.credits_ready > 0;
            if (credit)
                state.credits_ready--;

            valid = 1'b0;
            data  = '0;
            check = '0;
            if (state.return_page.size() > 0 && (state.word > 0 || sample_time >= state.return_due[0]) && !gap
                    && !(state.hold_last_word && state.word == 15)) begin
                tb_page record   = state.return_page[0];
                int     fragment = state.return_fragment[0];
                if (state.word == 0 && state.return_issued[0] >= latency_from
                        && sample_time - state.return_issued[0] > state.max_latency)
                    state.max_latency = sample_time - state.return_issued[0];
                if (record != null && state.word == 15)
                    flip_if_last(pc, record, fragment);
                lane_word(pc, record == null ? 34'h0 : record.pointer, state.word, data, check);
                count_errors(pc, record, data, check, sample_time);
                valid = 1'b1;
                state.word++;
                if (state.word == 16) begin
                    if (verbose)
                        tb_note($sformatf("PC%0d returned fragment %0d of page %h", pc, fragment,
                                          record == null ? 34'h0 : record.pointer));
                    state.word = 0;
                    if (record != null) begin
                        record.returned[fragment]    = 1;
                        record.returned_at[fragment] = sample_time;
                    end
                    void'(state.return_page.pop_front());
                    void'(state.return_fragment.pop_front());
                    void'(state.return_due.pop_front());
                    void'(state.return_issued.pop_front());
                end
            end
        endfunction

        // The planned flip goes to the fragment that reaches word 15 while every
        // other fragment of its page is back
        function void flip_if_last(input int pc, input tb_page record, input int fragment);
            if (!last_word_flip.exists(record.pointer))
                return;
            foreach (record.returned[k])
                if (k != fragment && !record.returned[k])
                    return;
            injection[word_key(pc, record.pointer, 15)] = last_word_flip[record.pointer];
            last_word_flip.delete(record.pointer);
        endfunction

        // Counters and capture that the registers must show
        function void count_errors(input int pc, input tb_page record, input logic [63:0] data, input logic [7:0] check,
                                   input realtime sample_time);
            logic [63:0] corrected;
            int          outcome = secded_decode(data, check, corrected);
            if (outcome == DECODE_SINGLE)
                sec_count[pc]++;
            if (outcome == DECODE_DOUBLE) begin
                ded_count[pc]++;
                if (record != null) begin
                    if (!record.uncorrectable)
                        record.first_error_at = sample_time;
                    record.uncorrectable = 1;
                    record.last_error_at = sample_time;
                    offer_capture(pc, record, sample_time);
                end
            end
        endfunction

        // Lanes pass words to their reports through equal pipelines, so words
        // taken at the pins less than a core cycle apart may be reported in one
        // cycle, whose lowest PC takes the capture. Each such PC that is lower
        // than every PC taken before it may therefore be captured.
        function void offer_capture(input int pc, input tb_page record, input realtime sample_time);
            tb_capture choice;
            choice.pc       = 3'(pc);
            choice.queue_id = record.queue;
            choice.slot     = 5'(record.slot);
            choice.page     = record.pointer;
            if (!capture_valid) begin
                capture_valid = 1;
                capture_at    = sample_time;
                capture_choices.delete();
                capture_choices.push_back(choice);
            end else if (sample_time - capture_at < core_period_ns && pc < lowest_choice())
                capture_choices.push_back(choice);
        endfunction

        function int lowest_choice();
            int lowest = 8;
            foreach (capture_choices[i])
                if (int'(capture_choices[i].pc) < lowest)
                    lowest = int'(capture_choices[i].pc);
            return lowest;
        endfunction

        // ---------------------------------------------------------------------
        // Egress expectation
        // ---------------------------------------------------------------------

        // The received word of fragment data, as the lane sends it
        function void lane_word(input int pc, input logic [33:0] page, input int word,
                                output logic [63:0] data, output logic [7:0] check);
            logic [63:0] clean = memory_word(pc, page, word);
            logic [71:0] flip  = '0;
            longint      key   = word_key(pc, page, word);
            if (injection.exists(key))
                flip = injection[key];
            data  = clean ^ flip[63:0];
            check = secded_encode(clean) ^ flip[71:64];
        endfunction

        function logic [63:0] egress_word(input int pc, input logic [33:0] page, input int word);
            logic [63:0] data;
            logic [7:0]  check;
            logic [63:0] corrected;
            lane_word(pc, page, word, data, check);
            void'(secded_decode(data, check, corrected));
            return corrected;
        endfunction

        function void egress_reset();
            current     = null;
            egress_beat = 0;
            streaming   = 0;
            last_valid  = 0;
        endfunction

        // Damage known when the page starts. A fragment that may leave either
        // way leaves the flag open until its beats have been seen.
        function void error_first_beat(input logic error);
            bit    damaged = current.uncorrectable;
            string cause   = "no damage";
            if (damaged)
                cause = "an uncorrectable word";
            error_open   = 0;
            page_dropped = 0;
            error_seen   = error;
            for (int fragment = 0; fragment < 8; fragment++)
                if (current.drop_allowed[fragment] || !current.returned[fragment]) begin
                    if (!damaged)
                        cause = $sformatf("fragment %0d (PC%0d) dropped", fragment, current.pc_of(fragment));
                    damaged = 1;
                end else if (current.either[fragment])
                    error_open = 1;
            error_open &= !damaged;
            if ($isunknown(error))
                tb_fail($sformatf("page %0d beat 0: egr_error is unknown", current.number));
            else if (!error_open && error !== damaged)
                tb_fail($sformatf("page %0d (queue %0d, page %h, slot %0d) beat 0: egr_error %b, expected %b for %s",
                                  current.number, current.queue, current.pointer, current.slot, error, damaged, cause));
        endfunction

        function void error_last_beat();
            bit    damaged = current.uncorrectable || page_dropped;
            string kind    = "clean";
            if (damaged)
                kind = "damaged";
            if (error_open && error_seen !== damaged)
                tb_fail($sformatf("page %0d (queue %0d, page %h, slot %0d): egr_error %b, expected %b for a page that left %s",
                                  current.number, current.queue, current.pointer, current.slot, error_seen, damaged, kind));

            if (damaged) begin
                damaged_pages++;
                if (!current.uncorrectable)
                    drop_damaged++;
            end else
                clean_pages++;
            if (last_valid && last_damaged && !damaged)
                clean_after_damaged++;
            if (current.slot >= 0) begin
                if (slot_history[current.slot] == 1) begin
                    if (damaged)
                        damaged_reuse++;
                    else
                        clean_reuse++;
                end
                slot_history[current.slot] = damaged;
            end
            if (current.after_reset != "") begin
                if (damaged)
                    first_damaged++;
                else
                    first_clean++;
                if (verbose)
                    tb_note($sformatf("page %0d, the first after a %s, left %s", current.number, current.after_reset, kind));
            end
            last_valid   = 1;
            last_damaged = damaged;
        endfunction

        // One beat taken on egress
        function void egress_take(input logic [255:0] data, input logic [5:0] queue_id, input logic start, input logic last,
                                  input logic error);
            int           fragment = egress_beat / 4;
            logic [255:0] expected;

            if (egress_beat == 0) begin
                if (pages.size() == 0) begin
                    tb_fail("a page left egress with no credit outstanding");
                    return;
                end
                current   = pages.pop_front();
                streaming = 1;
                current.started_at = $realtime;
                last_started       = current;
                if (current.uncorrectable && (least_lead < 0 || core_edges(current.first_error_at, $realtime) < least_lead))
                    least_lead = core_edges(current.first_error_at, $realtime);
                start_cycle.push_back(core_cycle);
                if (verbose)
                    tb_note($sformatf("page %0d (queue %0d, page %h) starts on egress", current.number, current.queue, current.pointer));
                error_first_beat(error);
            end else if (error !== error_seen)
                tb_fail($sformatf("page %0d beat %0d: egr_error %b, %b on beat 0", current.number, egress_beat, error, error_seen));

            if (queue_id !== current.queue)
                tb_fail($sformatf("page %0d beat %0d: egr_queue %0d, expected %0d", current.number, egress_beat, queue_id, current.queue));
            if (start !== (egress_beat == 0) || last !== (egress_beat == 31))
                tb_fail($sformatf("page %0d beat %0d: egr_start %b egr_end %b", current.number, egress_beat, start, last));

            // A fragment leaves either whole or as zeros
            if (egress_beat % 4 == 0) begin
                bit may_drop  = current.drop_allowed[fragment] || current.either[fragment];
                bit must_drop = current.drop_allowed[fragment] || !current.returned[fragment];
                zero_fragment = must_drop || (may_drop && data == '0);
                if (zero_fragment && !may_drop)
                    tb_fail($sformatf("page %0d: fragment %0d (PC%0d) left before the controller returned it",
                                      current.number, fragment, current.pc_of(fragment)));
                if (zero_fragment) begin
                    page_dropped = 1;
                    zero_fragments++;
                    dropped_count++;
                    if (current.late[fragment]) begin
                        late_drops++;
                        tb_note($sformatf("page %0d: fragment %0d (PC%0d) dropped, credit taken just after the channel reset",
                                          current.number, fragment, current.pc_of(fragment)));
                    end
                end
            end

            for (int i = 0; i < 4; i++)
                expected[64*i +: 64] = zero_fragment ? 64'h0
                                     : egress_word(current.pc_of(fragment), current.pointer, 4 * (egress_beat % 4) + i);
            if (data !== expected)
                tb_fail($sformatf("page %0d (queue %0d, page %h) beat %0d: data %h, expected %h",
                                  current.number, current.queue, current.pointer, egress_beat, data, expected));

            if (egress_beat == 31)
                error_last_beat();
            beats_taken++;
            egress_beat = (egress_beat + 1) % 32;
            if (egress_beat == 0) begin
                pages_left++;
                page_end_times.push_back($realtime);
                streaming = 0;
                current   = null;
            end
        endfunction

        // ---------------------------------------------------------------------
        // Checks at the end of a run
        // ---------------------------------------------------------------------

        function bit drained();
            foreach (lane[pc])
                if (!lane[pc].idle())
                    return 0;
            return pages.size() == 0 && plan_queue.size() == 0 && !streaming;
        endfunction

        function void final_checks();
            if (pages.size() != 0)
                tb_fail($sformatf("%0d pages never left egress", pages.size()));
            foreach (pending[pc])
                for (int i = 0; i < pending[pc].size(); i++)
                    if (!pending[pc][i].drop_allowed[pending[pc][i].fragment_of(pc)])
                        tb_fail($sformatf("PC%0d: page %h was never commanded", pc, pending[pc][i].pointer));
        endfunction
    endclass

    tb_book   book;
    tb_random test_random;

    // Start phase of an 800 MHz clock, drawn from the seed
    function automatic real clock_phase(input int stream);
        tb_random source = new(seed_value, stream);
        return source.real_range(0.0, 1.249);
    endfunction

endpackage
