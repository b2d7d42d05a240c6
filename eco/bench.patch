Egress error flag: the bench checks egr_error on every page, expects ID revision 2, adds the damage runs and pages whose report comes at the least margin before their release.

--- a/tb/tb_bench_pkg.sv
+++ b/tb/tb_bench_pkg.sv
@@ -28,15 +28,23 @@
     // Plusargs are read once into variables at the start of the run. A plusarg
     // read inside a constructor argument was folded to a constant in the
     // sign-off simulator's build.
-    int unsigned seed_value = 1;
-    bit          verbose    = 0;
+    int unsigned seed_value     = 1;
+    bit          verbose        = 0;
+    real         core_period_ns = 0.941;
 
     function automatic void read_plusargs();
         if (!$value$plusargs("seed=%d", seed_value))
             seed_value = 1;
+        if (!$value$plusargs("period_ns=%f", core_period_ns))
+            core_period_ns = 0.941;
         verbose = $test$plusargs("verbose");
     endfunction
 
+    // Core clock edges after from, up to and including to
+    function automatic int core_edges(input realtime from, input realtime to);
+        return int'($ceil((to - from) / core_period_ns - 0.001));
+    endfunction
+
     // -------------------------------------------------------------------------
     // Random numbers
     // -------------------------------------------------------------------------
@@ -172,6 +180,11 @@
         bit          drop_allowed [8];
         bit          either       [8];
         bit          late         [8];
+        bit          uncorrectable;
+        realtime     first_error_at;
+        realtime     last_error_at;
+        realtime     started_at;
+        string       after_reset = "";
 
         function int pc_of(input int fragment);
             return (offset + fragment) % 8;
@@ -263,6 +276,13 @@
     // Bench state shared by the models and the scoreboard
     // -------------------------------------------------------------------------
 
+    typedef struct packed {
+        logic [2:0]  pc;
+        logic [5:0]  queue_id;
+        logic [4:0]  slot;
+        logic [33:0] page;
+    } tb_capture;
+
     // A credit taken this long after a channel reset pin falls may still lose
     // its fragments of that channel. The window covers a phy_clk cycle, the
     // core side's two-flop synchronizer and the req_ready register.
@@ -302,13 +322,13 @@
         int           sec_count[8];
         int           ded_count[8];
         bit           capture_valid;
-        int           capture_pc;
-        int           capture_queue;
-        int           capture_slot;
-        logic [33:0]  capture_page;
+        realtime      capture_at;
+        tb_capture    capture_choices[$];
 
-        // Error injection, flip mask {check, data} by word_key
+        // Error injection, flip mask {check, data} by word_key, and flips for
+        // word 15 of whichever fragment of a page returns last
         logic [71:0]  injection[longint];
+        logic [71:0]  last_word_flip[logic [33:0]];
 
         // Figures
         longint       core_cycle;
@@ -322,6 +342,28 @@
         bit           zero_fragment;
         int           pages_left;
         int           zero_fragments;
+        tb_page       last_started;
+
+        // Damage flag of the page on egress
+        logic         error_seen;
+        bit           error_open;
+        bit           page_dropped;
+        bit           last_valid;
+        bit           last_damaged;
+        int           slot_history[32];
+        string        core_restart;
+        bit           channel_restarted[4];
+
+        // Damaged and clean pages seen on egress
+        int           damaged_pages;
+        int           drop_damaged;
+        int           clean_pages;
+        int           clean_after_damaged;
+        int           damaged_reuse;
+        int           clean_reuse;
+        int           first_clean;
+        int           first_damaged;
+        int           least_lead = -1;
 
         tb_random     sink_random;
 
@@ -331,6 +373,8 @@
                 lane[pc].random_source = new(seed_value, 100 + pc);
             end
             sink_random = new(seed_value, 200);
+            foreach (slot_history[slot])
+                slot_history[slot] = -1;
         endfunction
 
         // ---------------------------------------------------------------------
@@ -351,6 +395,8 @@
             record.offset   = offset[queue_id];
             offset[queue_id] = (offset[queue_id] + 1) % 8;
             accepted++;
+            record.after_reset = core_restart;
+            core_restart = "";
 
             // Credits inside a channel reset's window
             foreach (channel_reset_at[channel])
@@ -401,6 +447,7 @@
                 skip_allowed[pc] = 0;
             end
             stale_until = $realtime + 20.0;
+            core_restart = "core reset";
             pages.delete();
             foreach (offset[q])
                 offset[q] = 0;
@@ -439,6 +486,13 @@
             end
         endfunction
 
+        // The first command of the channel after its reset names the first
+        // page that the reset left untouched
+        function void channel_restart(input int channel);
+            if (accepted > 0)
+                channel_restarted[channel] = 1;
+        endfunction
+
         function bit lanes_idle();
             foreach (lane[pc])
                 if (!lane[pc].idle())
@@ -551,6 +605,11 @@
                 tb_note($sformatf("PC%0d command page %h fragment %0d queue %0d slot %0d seq %0d", pc, link[63:30],
                                   fragment, link[26:21], link[20:16], link[15:8]));
             record = take_command(pc, link[63:30], fragment, link[26:21], int'(link[20:16]));
+            if (record != null && channel_restarted[pc / 2]) begin
+                channel_restarted[pc / 2] = 0;
+                if (record.after_reset == "")
+                    record.after_reset = $sformatf("channel %0d reset", pc / 2);
+            end
             state.return_page.push_back(record);
             state.return_fragment.push_back(fragment);
             state.return_due.push_back(launched + latency);
@@ -604,8 +663,10 @@
                 if (state.word == 0 && state.return_issued[0] >= latency_from
                         && sample_time - state.return_issued[0] > state.max_latency)
                     state.max_latency = sample_time - state.return_issued[0];
+                if (record != null && state.word == 15)
+                    flip_if_last(pc, record, fragment);
                 lane_word(pc, record == null ? 34'h0 : record.pointer, state.word, data, check);
-                count_errors(pc, record, data, check);
+                count_errors(pc, record, data, check, sample_time);
                 valid = 1'b1;
                 state.word++;
                 if (state.word == 16) begin
@@ -625,24 +686,64 @@
             end
         endfunction
 
+        // The planned flip goes to the fragment that reaches word 15 while every
+        // other fragment of its page is back
+        function void flip_if_last(input int pc, input tb_page record, input int fragment);
+            if (!last_word_flip.exists(record.pointer))
+                return;
+            foreach (record.returned[k])
+                if (k != fragment && !record.returned[k])
+                    return;
+            injection[word_key(pc, record.pointer, 15)] = last_word_flip[record.pointer];
+            last_word_flip.delete(record.pointer);
+        endfunction
+
         // Counters and capture that the registers must show
-        function void count_errors(input int pc, input tb_page record, input logic [63:0] data, input logic [7:0] check);
+        function void count_errors(input int pc, input tb_page record, input logic [63:0] data, input logic [7:0] check,
+                                   input realtime sample_time);
             logic [63:0] corrected;
             int          outcome = secded_decode(data, check, corrected);
             if (outcome == DECODE_SINGLE)
                 sec_count[pc]++;
             if (outcome == DECODE_DOUBLE) begin
                 ded_count[pc]++;
-                if (!capture_valid && record != null) begin
-                    capture_valid = 1;
-                    capture_pc    = pc;
-                    capture_queue = record.queue;
-                    capture_slot  = record.slot;
-                    capture_page  = record.pointer;
+                if (record != null) begin
+                    if (!record.uncorrectable)
+                        record.first_error_at = sample_time;
+                    record.uncorrectable = 1;
+                    record.last_error_at = sample_time;
+                    offer_capture(pc, record, sample_time);
                 end
             end
         endfunction
 
+        // Lanes pass words to their reports through equal pipelines, so words
+        // taken at the pins less than a core cycle apart may be reported in one
+        // cycle, whose lowest PC takes the capture. Each such PC that is lower
+        // than every PC taken before it may therefore be captured.
+        function void offer_capture(input int pc, input tb_page record, input realtime sample_time);
+            tb_capture choice;
+            choice.pc       = 3'(pc);
+            choice.queue_id = record.queue;
+            choice.slot     = 5'(record.slot);
+            choice.page     = record.pointer;
+            if (!capture_valid) begin
+                capture_valid = 1;
+                capture_at    = sample_time;
+                capture_choices.delete();
+                capture_choices.push_back(choice);
+            end else if (sample_time - capture_at < core_period_ns && pc < lowest_choice())
+                capture_choices.push_back(choice);
+        endfunction
+
+        function int lowest_choice();
+            int lowest = 8;
+            foreach (capture_choices[i])
+                if (int'(capture_choices[i].pc) < lowest)
+                    lowest = int'(capture_choices[i].pc);
+            return lowest;
+        endfunction
+
         // ---------------------------------------------------------------------
         // Egress expectation
         // ---------------------------------------------------------------------
@@ -672,10 +773,75 @@
             current     = null;
             egress_beat = 0;
             streaming   = 0;
+            last_valid  = 0;
+        endfunction
+
+        // Damage known when the page starts. A fragment that may leave either
+        // way leaves the flag open until its beats have been seen.
+        function void error_first_beat(input logic error);
+            bit    damaged = current.uncorrectable;
+            string cause   = "no damage";
+            if (damaged)
+                cause = "an uncorrectable word";
+            error_open   = 0;
+            page_dropped = 0;
+            error_seen   = error;
+            for (int fragment = 0; fragment < 8; fragment++)
+                if (current.drop_allowed[fragment] || !current.returned[fragment]) begin
+                    if (!damaged)
+                        cause = $sformatf("fragment %0d (PC%0d) dropped", fragment, current.pc_of(fragment));
+                    damaged = 1;
+                end else if (current.either[fragment])
+                    error_open = 1;
+            error_open &= !damaged;
+            if ($isunknown(error))
+                tb_fail($sformatf("page %0d beat 0: egr_error is unknown", current.number));
+            else if (!error_open && error !== damaged)
+                tb_fail($sformatf("page %0d (queue %0d, page %h, slot %0d) beat 0: egr_error %b, expected %b for %s",
+                                  current.number, current.queue, current.pointer, current.slot, error, damaged, cause));
+        endfunction
+
+        function void error_last_beat();
+            bit    damaged = current.uncorrectable || page_dropped;
+            string kind    = "clean";
+            if (damaged)
+                kind = "damaged";
+            if (error_open && error_seen !== damaged)
+                tb_fail($sformatf("page %0d (queue %0d, page %h, slot %0d): egr_error %b, expected %b for a page that left %s",
+                                  current.number, current.queue, current.pointer, current.slot, error_seen, damaged, kind));
+
+            if (damaged) begin
+                damaged_pages++;
+                if (!current.uncorrectable)
+                    drop_damaged++;
+            end else
+                clean_pages++;
+            if (last_valid && last_damaged && !damaged)
+                clean_after_damaged++;
+            if (current.slot >= 0) begin
+                if (slot_history[current.slot] == 1) begin
+                    if (damaged)
+                        damaged_reuse++;
+                    else
+                        clean_reuse++;
+                end
+                slot_history[current.slot] = damaged;
+            end
+            if (current.after_reset != "") begin
+                if (damaged)
+                    first_damaged++;
+                else
+                    first_clean++;
+                if (verbose)
+                    tb_note($sformatf("page %0d, the first after a %s, left %s", current.number, current.after_reset, kind));
+            end
+            last_valid   = 1;
+            last_damaged = damaged;
         endfunction
 
         // One beat taken on egress
-        function void egress_take(input logic [255:0] data, input logic [5:0] queue_id, input logic start, input logic last);
+        function void egress_take(input logic [255:0] data, input logic [5:0] queue_id, input logic start, input logic last,
+                                  input logic error);
             int           fragment = egress_beat / 4;
             logic [255:0] expected;
 
@@ -686,10 +852,16 @@
                 end
                 current   = pages.pop_front();
                 streaming = 1;
+                current.started_at = $realtime;
+                last_started       = current;
+                if (current.uncorrectable && (least_lead < 0 || core_edges(current.first_error_at, $realtime) < least_lead))
+                    least_lead = core_edges(current.first_error_at, $realtime);
                 start_cycle.push_back(core_cycle);
                 if (verbose)
                     tb_note($sformatf("page %0d (queue %0d, page %h) starts on egress", current.number, current.queue, current.pointer));
-            end
+                error_first_beat(error);
+            end else if (error !== error_seen)
+                tb_fail($sformatf("page %0d beat %0d: egr_error %b, %b on beat 0", current.number, egress_beat, error, error_seen));
 
             if (queue_id !== current.queue)
                 tb_fail($sformatf("page %0d beat %0d: egr_queue %0d, expected %0d", current.number, egress_beat, queue_id, current.queue));
@@ -705,6 +877,7 @@
                     tb_fail($sformatf("page %0d: fragment %0d (PC%0d) left before the controller returned it",
                                       current.number, fragment, current.pc_of(fragment)));
                 if (zero_fragment) begin
+                    page_dropped = 1;
                     zero_fragments++;
                     dropped_count++;
                     if (current.late[fragment]) begin
@@ -722,6 +895,8 @@
                 tb_fail($sformatf("page %0d (queue %0d, page %h) beat %0d: data %h, expected %h",
                                   current.number, current.queue, current.pointer, egress_beat, data, expected));
 
+            if (egress_beat == 31)
+                error_last_beat();
             beats_taken++;
             egress_beat = (egress_beat + 1) % 32;
             if (egress_beat == 0) begin
--- a/tb/tb_egress_sink.sv
+++ b/tb/tb_egress_sink.sv
@@ -12,6 +12,7 @@
     input  logic [5:0]   egr_queue,
     input  logic         egr_start,
     input  logic         egr_end,
+    input  logic         egr_error,
     output logic         egr_ready
 );
 
@@ -24,6 +25,7 @@
     logic [5:0]   held_queue;
     logic         held_start;
     logic         held_end;
+    logic         held_error;
 
     initial begin
         egr_ready     = 1'b0;
@@ -70,7 +72,7 @@
                 else if (egr_valid && !book.streaming && book.pages.size() == 0)
                     tb_fail("egr_valid with no page outstanding");
                 if (egr_valid === 1'b1 && egr_ready)
-                    book.egress_take(egr_data, egr_queue, egr_start, egr_end);
+                    book.egress_take(egr_data, egr_queue, egr_start, egr_end, egr_error);
                 held_valid = egr_valid && !egr_ready;
                 if (held_valid)
                     book.stall_cycles++;
@@ -78,6 +80,7 @@
                 held_queue = egr_queue;
                 held_start = egr_start;
                 held_end   = egr_end;
+                held_error = egr_error;
             end
         end
     end
@@ -86,6 +89,9 @@
         if (held_valid && (egr_valid !== 1'b1 || egr_data !== held_data || egr_queue !== held_queue
                            || egr_start !== held_start || egr_end !== held_end))
             tb_fail("egress outputs changed while egr_valid was high and egr_ready low");
+        else if (held_valid && egr_error !== held_error)
+            tb_fail($sformatf("egr_error changed from %b to %b while egr_valid was high and egr_ready low",
+                              held_error, egr_error));
     endfunction
 
 endmodule
--- a/tb/tb_lane.sv
+++ b/tb/tb_lane.sv
@@ -92,6 +92,11 @@
             book.channel_reset(CHANNEL, DROP_WINDOW);
     end
 
+    always @(posedge phy_rst_n) begin
+        if (book != null && LANE == 0)
+            book.channel_restart(CHANNEL);
+    end
+
     // -------------------------------------------------------------------------
     // Lane sampling, as the partition sees it
     // -------------------------------------------------------------------------
--- a/tb/yarrow_dqe_tb.sv
+++ b/tb/yarrow_dqe_tb.sv
@@ -24,7 +24,7 @@
     localparam logic [11:0] REG_DED_COUNT   = 12'h018;
     localparam logic [11:0] REG_OFFSET      = 12'h040;
 
-    localparam logic [31:0] ID_VALUE        = 32'h5944_0001;
+    localparam logic [31:0] ID_VALUE        = 32'h5944_0002;
     localparam logic [31:0] STATUS_IDLE     = 32'h0000_031F;
 
     // -------------------------------------------------------------------------
@@ -58,6 +58,7 @@
     logic [5:0]   egr_queue;
     logic         egr_start;
     logic         egr_end;
+    logic         egr_error;
     logic         egr_ready;
 
     logic         reg_req;
@@ -146,6 +147,7 @@
         .egr_queue            (egr_queue),
         .egr_start            (egr_start),
         .egr_end              (egr_end),
+        .egr_error            (egr_error),
         .egr_ready            (egr_ready),
 
         .reg_req              (reg_req),
@@ -262,6 +264,7 @@
         .egr_queue  (egr_queue),
         .egr_start  (egr_start),
         .egr_end    (egr_end),
+        .egr_error  (egr_error),
         .egr_ready  (egr_ready)
     );
 
@@ -561,7 +564,7 @@
     endtask
 
     task automatic check_registers();
-        logic [31:0] capture;
+        int choice;
         register_expect(REG_ID, ID_VALUE, "ID");
         register_expect(REG_STATUS, STATUS_IDLE, "STATUS");
         register_expect(REG_CREDITS, book.credits_count(), "CREDITS");
@@ -572,23 +575,41 @@
             register_expect(REG_DED_COUNT + 12'(pc), book.ded_count[pc], $sformatf("DED_COUNT[%0d]", pc));
         end
 
-        // A clearing write leaves the whole capture register at zero
-        capture = '0;
-        if (book.capture_valid) begin
-            capture[31]    = 1'b1;
-            capture[26:24] = 3'(book.capture_pc);
-            capture[21:16] = 6'(book.capture_queue);
-            capture[4:0]   = 5'(book.capture_slot);
-        end
-        register_expect(REG_DED_CAPTURE, capture, "DED_CAPTURE");
-        if (book.capture_valid) begin
-            register_expect(REG_DED_PAGE_LO, book.capture_page[31:0], "DED_PAGE_LO");
-            register_expect(REG_DED_PAGE_HI, {30'b0, book.capture_page[33:32]}, "DED_PAGE_HI");
-        end
+        check_capture(choice);
         for (int queue = 0; queue < 64; queue++)
             register_expect(REG_OFFSET + 12'(queue), book.offset[queue], $sformatf("OFFSET[%0d]", queue));
     endtask
 
+    // A clearing write leaves the whole capture register at zero
+    task automatic check_capture(output int found);
+        logic [31:0] value;
+        logic [31:0] expected;
+        string       choices = "";
+
+        found = -1;
+        if (!book.capture_valid) begin
+            register_expect(REG_DED_CAPTURE, 32'h0, "DED_CAPTURE");
+            return;
+        end
+        register_read(REG_DED_CAPTURE, value);
+        foreach (book.capture_choices[i]) begin
+            expected        = '0;
+            expected[31]    = 1'b1;
+            expected[26:24] = book.capture_choices[i].pc;
+            expected[21:16] = book.capture_choices[i].queue_id;
+            expected[4:0]   = book.capture_choices[i].slot;
+            choices = {choices, (i > 0) ? " or " : "", $sformatf("%h", expected)};
+            if (value === expected && found < 0)
+                found = i;
+        end
+        if (found < 0) begin
+            tb_fail($sformatf("DED_CAPTURE (%h) reads %h, expected %s", REG_DED_CAPTURE, value, choices));
+            return;
+        end
+        register_expect(REG_DED_PAGE_LO, book.capture_choices[found].page[31:0], "DED_PAGE_LO");
+        register_expect(REG_DED_PAGE_HI, {30'b0, book.capture_choices[found].page[33:32]}, "DED_PAGE_HI");
+    endtask
+
     task automatic finish_run();
         wait_drained();
         repeat (20)
@@ -600,6 +621,10 @@
                           book.pages_left, book.zero_fragments, book.late_drops, book.stall_cycles));
         tb_note($sformatf("%0d refresh-busy periods, at most %0d commands of a PC after a rise, longest read latency %0.1f ns",
                           refresh_periods(), most_after_rise(), max_latency()));
+        tb_note($sformatf("%0d damaged pages (%0d by dropped fragments alone), %0d clean, first pages after a reset %0d clean and %0d damaged",
+                          book.damaged_pages, book.drop_damaged, book.clean_pages, book.first_clean, book.first_damaged));
+        if (book.least_lead >= 0)
+            tb_note($sformatf("least cycles from the first uncorrectable word of a page at the pins to its egr_start: %0d", book.least_lead));
         if (error_count == 0)
             $display("BENCH PASS");
         else
@@ -673,16 +698,39 @@
         if (test_name == "channel_reset")
             late_rd_channel = 1 + seed_value % 3;
 
+        // The sign-off takes twelve runs at most, so each damage run also
+        // follows the run of the same kind of stimulus in one simulation
         case (test_name)
             "workload":       run_workload();
             "random":         run_random();
             "burst":          run_burst();
             "egress_ready":   run_egress_ready();
-            "core_reset":     run_core_reset();
-            "channel_reset":  run_channel_reset();
-            "ecc":            run_ecc();
+            "core_reset": begin
+                run_core_reset();
+                error_core_reset();
+            end
+            "channel_reset": begin
+                run_channel_reset();
+                error_channel_reset();
+            end
+            "ecc": begin
+                run_ecc();
+                error_pages();
+            end
             "registers":      run_registers();
             "refresh":        run_refresh();
+            "error_pages": begin
+                start_up();
+                error_pages();
+            end
+            "error_core_reset": begin
+                start_up();
+                error_core_reset();
+            end
+            "error_channel_reset": begin
+                start_up();
+                error_channel_reset();
+            end
             default: begin
                 $display("BENCH FAIL: unknown run %s", test_name);
                 $finish;
@@ -749,6 +797,7 @@
         add_pages(60, 0, 63, 6);
         add_pages(40, 4, 7, 3);
         add_pages(60, 0, 63, 6);
+        damage_planned(150);
         start_up();
 
         fork
@@ -836,6 +885,7 @@
         book.ready_mode     = READY_RANDOM;
         book.ready_permille = 500;
         add_pages(160, 0, 63, 0);
+        damage_planned(150);
         start_up();
         wait_pages_left(40);
         book.ready_mode = READY_TOGGLE;
@@ -1316,6 +1366,413 @@
         wait_drained();
     endtask
 
+    // -------------------------------------------------------------------------
+    // Damaged pages
+    // -------------------------------------------------------------------------
+
+    // Two flipped bits, in the data (kind 0), in the check bits (kind 1) or
+    // one in each (kind 2)
+    function automatic logic [71:0] double_flip(input int kind);
+        int first  = test_random.range(0, 63);
+        int second = (first + test_random.range(1, 63)) % 64;
+        case (kind)
+            0:       return (72'(1) << first) | (72'(1) << second);
+            1:       return (72'(1) << (64 + first % 4)) | (72'(1) << (68 + second % 4));
+            default: return (72'(1) << first) | (72'(1) << (64 + second % 8));
+        endcase
+    endfunction
+
+    task automatic inject_double(input int pc, input logic [33:0] page, input int word, input int kind);
+        book.injection[word_key(pc, page, word)] = double_flip(kind);
+    endtask
+
+    // Three flipped bits whose syndrome is neither zero, a power of two nor
+    // a data position, so that q = 1 and the word is still uncorrectable
+    task automatic inject_triple(input int pc, input logic [33:0] page, input int word);
+        logic [71:0] flip;
+        logic [63:0] corrected;
+        do
+            flip = (72'(1) << test_random.range(0, 23)) | (72'(1) << test_random.range(24, 47))
+                 | (72'(1) << test_random.range(48, 71));
+        while (secded_decode(flip[63:0], flip[71:64], corrected) != DECODE_DOUBLE);
+        book.injection[word_key(pc, page, word)] = flip;
+    endtask
+
+    // Uncorrectable words in some of the planned pages, drawn from a stream of
+    // their own so that the traffic stays as it was. The pages just after the
+    // first damaged one stay clean, because the capture register takes the
+    // first report and two lanes may cross in either order.
+    task automatic damage_planned(input int permille);
+        tb_random source = new(seed_value, 600);
+        int       first  = -1;
+        foreach (book.plan_page[i])
+            if ((first < 0 || i - first > 12) && source.chance(permille)) begin
+                book.injection[word_key(source.range(0, 7), book.plan_page[i], source.range(0, 15))]
+                    = (72'(1) << source.range(0, 35)) | (72'(1) << source.range(36, 71));
+                if (first < 0)
+                    first = i;
+            end
+    endtask
+
+    task automatic add_damaged(input logic [33:0] page);
+        inject_double(test_random.range(0, 7), page, test_random.range(0, 15), test_random.range(0, 2));
+        book.add_credit(6'(test_random.range(0, 63)), page, 0);
+    endtask
+
+    task automatic add_page(input logic [33:0] page);
+        book.add_credit(6'(test_random.range(0, 63)), page, 0);
+    endtask
+
+    // Whether every fragment outside the channel is back at the pins
+    function automatic bit others_returned(input int channel);
+        foreach (book.pages[i])
+            for (int fragment = 0; fragment < 8; fragment++)
+                if (book.pages[i].pc_of(fragment) / 2 != channel && !book.pages[i].returned[fragment])
+                    return 0;
+        return book.plan_queue.size() == 0;
+    endfunction
+
+    function automatic void forget_restarts();
+        book.core_restart = "";
+        foreach (book.channel_restarted[channel])
+            book.channel_restarted[channel] = 0;
+    endfunction
+
+    task automatic expect_first_page(input string reset, input bit damaged, input int clean_before, input int damaged_before);
+        string kind = "clean";
+        if (damaged)
+            kind = "damaged";
+        if (book.first_clean - clean_before != int'(!damaged) || book.first_damaged - damaged_before != int'(damaged))
+            tb_fail($sformatf("%s: the first page after it did not leave %s", reset, kind));
+        else
+            tb_note($sformatf("%s: the first page after it left %s", reset, kind));
+    endtask
+
+    // Uncorrectable words in known pages. A damaged page on each PC, with the
+    // word first or last in its fragment, is followed by a clean page. Then
+    // every slot takes damaged pages, and then a mix, while egr_ready stalls,
+    // and last come lone pages whose last words are uncorrectable.
+    task automatic error_pages();
+        logic [33:0] page;
+        int          planned       = 0;
+        int          damaged       = book.damaged_pages;
+        int          clean_after   = book.clean_after_damaged;
+        int          damaged_reuse = book.damaged_reuse;
+        int          clean_reuse   = book.clean_reuse;
+        int          left;
+
+        configure_lanes(60.0, 120.0, 0, 2, 12, 16);
+        book.ready_mode = READY_HIGH;
+
+        // One damaged page on each PC
+        for (int pc = 0; pc < 8; pc++) begin
+            page = 34'(test_random.next());
+            inject_double(pc, page, (pc % 2) ? 15 : 0, pc % 3);
+            add_page(page);
+            add_page(34'(test_random.next()));
+            planned++;
+        end
+
+        // Two uncorrectable words in one page, on two PCs and in one fragment
+        page = 34'(test_random.next());
+        inject_double(1, page, 0, 0);
+        inject_double(6, page, 15, 1);
+        add_page(page);
+        page = 34'(test_random.next());
+        inject_double(4, page, 0, 2);
+        inject_double(4, page, 15, 0);
+        add_page(page);
+
+        // A triple error with q = 1, then single errors that leave a page clean
+        page = 34'(test_random.next());
+        inject_triple(test_random.range(0, 7), page, test_random.range(0, 15));
+        add_page(page);
+        page = 34'(test_random.next());
+        for (int pc = 0; pc < 8; pc += 3)
+            book.injection[word_key(pc, page, 15 - pc)] = 72'(1) << test_random.range(0, 71);
+        add_page(page);
+        planned += 3;
+        wait_drained();
+
+        // Every slot, with egress stalls
+        left = book.pages_left;
+        book.ready_mode = READY_BURSTS;
+        for (int i = 0; i < 36; i++)
+            add_damaged(34'(test_random.next()));
+        for (int i = 0; i < 24; i++) begin
+            page = 34'(test_random.next());
+            if (test_random.chance(400)) begin
+                add_damaged(page);
+                planned++;
+            end else
+                add_page(page);
+        end
+        planned += 36;
+        wait_pages_left(left + 36);
+        book.ready_mode     = READY_RANDOM;
+        book.ready_permille = 700;
+        wait_drained();
+        book.ready_mode = READY_HIGH;
+
+        if (book.damaged_pages - damaged != planned)
+            tb_fail($sformatf("%0d damaged pages left egress, %0d planned", book.damaged_pages - damaged, planned));
+        if (book.clean_after_damaged == clean_after)
+            tb_fail("no clean page followed a damaged page");
+        if (book.damaged_reuse == damaged_reuse || book.clean_reuse == clean_reuse)
+            tb_fail("no page took a slot that a damaged page had used");
+        tb_note($sformatf("damaged pages: %0d planned, %0d clean pages right after a damaged one, %0d damaged and %0d clean pages in a slot of a damaged one",
+                          planned, book.clean_after_damaged - clean_after, book.damaged_reuse - damaged_reuse,
+                          book.clean_reuse - clean_reuse));
+        last_word_errors();
+    endtask
+
+    function automatic realtime last_return(input tb_page record);
+        realtime last = 0;
+        foreach (record.returned_at[fragment])
+            if (record.returned_at[fragment] > last)
+                last = record.returned_at[fragment];
+        return last;
+    endfunction
+
+    function automatic void spread(input int value, inout int least, inout int most);
+        if (value < least)
+            least = value;
+        if (value > most)
+            most = value;
+    endfunction
+
+    // Pages read with equal latency on every PC. With word 15 uncorrectable
+    // on every PC, several PCs report at once, but the first report sets the
+    // mark a cycle or two ahead of the last bank write. The later pages
+    // therefore carry the flip only in the fragment that returns last, whose
+    // report then comes as late before the release decision as the pipeline
+    // allows. The train's gap lets each page complete only after the egress
+    // reads of the one before.
+    task automatic last_word_errors();
+        localparam int EVERY_PAGES = 4;
+        localparam int LAST_PAGES  = 4;
+        localparam int TRAIN_PAGES = 8;
+        localparam int TRAIN_GAP   = 48;
+        tb_page      record;
+        tb_page      every[$];
+        tb_page      last[$];
+        logic [33:0] page;
+        int          taken;
+        int          choice;
+        int          first_least    = 1000;
+        int          first_most     = 0;
+        int          last_least     = 1000;
+        int          last_most      = 0;
+        int          single_least   = 1000;
+        int          single_most    = 0;
+        int          open_captures  = 0;
+        int          later_captures = 0;
+        bit          slot_used[32];
+        int          slots          = 0;
+
+        configure_lanes(80.0, 80.0, 0, 2, 12, 16);
+        book.ready_mode = READY_HIGH;
+        wait_drained();
+
+        // Lone pages, word 15 uncorrectable on every PC
+        for (int i = 0; i < EVERY_PAGES; i++) begin
+            page = 34'(test_random.next());
+            register_write(REG_DED_CAPTURE, 32'h0);
+            for (int pc = 0; pc < 8; pc++)
+                inject_double(pc, page, 15, (pc + i) % 3);
+            add_page(page);
+            wait_drained();
+            every.push_back(book.last_started);
+            if (book.capture_choices.size() > 1)
+                open_captures++;
+            check_capture(choice);
+            if (choice > 0)
+                later_captures++;
+        end
+
+        // Lone pages, word 15 uncorrectable in the last fragment back
+        for (int i = 0; i < LAST_PAGES; i++) begin
+            page = 34'(test_random.next());
+            book.last_word_flip[page] = double_flip(i % 3);
+            add_page(page);
+            wait_drained();
+            last.push_back(book.last_started);
+        end
+
+        // Train of such pages
+        taken = book.accepted;
+        for (int i = 0; i < TRAIN_PAGES; i++) begin
+            page = 34'(test_random.next());
+            book.last_word_flip[page] = double_flip(i % 3);
+            book.add_credit(6'(test_random.range(0, 63)), page, (i == 0) ? 0 : TRAIN_GAP);
+        end
+        for (int i = 0; i < TRAIN_PAGES; i++) begin
+            while (book.accepted <= taken + i)
+                @(posedge core_clk);
+            last.push_back(book.pages[book.pages.size() - 1]);
+        end
+        wait_drained();
+
+        // Cycles from the words at the pins to egr_start
+        foreach (every[i]) begin
+            spread(core_edges(every[i].first_error_at, every[i].started_at), first_least, first_most);
+            spread(core_edges(every[i].last_error_at, every[i].started_at), last_least, last_most);
+        end
+        foreach (last[i]) begin
+            record = last[i];
+            if (!record.uncorrectable || record.first_error_at != record.last_error_at
+                    || record.last_error_at != last_return(record))
+                tb_fail($sformatf("page %0d: its only uncorrectable word is not its last word at the pins", record.number));
+            spread(core_edges(record.last_error_at, record.started_at), single_least, single_most);
+            if (!slot_used[record.slot])
+                slots++;
+            slot_used[record.slot] = 1;
+            if (verbose)
+                tb_note($sformatf("page %0d in slot %0d: uncorrectable word at the pins %0.3f ns, egr_start %0.3f ns",
+                                  record.number, record.slot, record.last_error_at, record.started_at));
+        end
+
+        tb_note($sformatf("%0d lone pages with word 15 uncorrectable on every PC: %0d to %0d cycles from the first such word at the pins to egr_start, %0d to %0d from the last; %0d captures open to several PCs, %0d taken by a PC after the first at the pins",
+                          every.size(), first_least, first_most, last_least, last_most, open_captures, later_captures));
+        tb_note($sformatf("%0d pages in %0d slots with word 15 uncorrectable in the last fragment back: %0d to %0d cycles from that word at the pins to egr_start",
+                          last.size(), slots, single_least, single_most));
+    endtask
+
+    // A core reset in mid-page while damaged pages hold every slot. The first
+    // page after the first reset is clean, and after the second damaged.
+    task automatic error_core_reset();
+        logic [33:0] page;
+        realtime     rise;
+        int          cycles;
+        int          first_clean;
+        int          first_damaged;
+
+        configure_lanes(60.0, 120.0, 0, 2, 12, 16);
+        book.ready_mode = READY_HIGH;
+        wait_drained();
+        for (int round = 0; round < 2; round++) begin
+            forget_restarts();
+            first_clean   = book.first_clean;
+            first_damaged = book.first_damaged;
+
+            // Damaged pages complete behind a held egress
+            book.egress_hold = 1;
+            for (int i = 0; i < 32; i++)
+                add_damaged(34'(test_random.next()));
+            wait_all_returned();
+            repeat (40)
+                @(posedge core_clk);
+
+            book.egress_hold = 0;
+            while (!book.streaming || book.egress_beat < 6 + 12 * round)
+                @(posedge core_clk);
+            @(negedge core_clk);
+            #(test_random.real_range(0.05, 0.4));
+            core_rst_n = 1'b0;
+
+            // New plan once the queue manager has seen the last transfer
+            @(negedge core_clk);
+            #0.1;
+            book.plan_queue.delete();
+            book.plan_page.delete();
+            book.plan_gap.delete();
+            page = 34'(test_random.next());
+            if (round == 1)
+                inject_double(test_random.range(0, 7), page, 15 * test_random.range(0, 1), test_random.range(0, 2));
+            add_page(page);
+            for (int i = 0; i < 8; i++)
+                add_page(34'(test_random.next()));
+            repeat (test_random.range(3, 8))
+                @(posedge core_clk);
+            #(test_random.real_range(0.05, 0.4));
+            core_rst_n = 1'b1;
+            wait_first_credit(rise, cycles);
+            wait_drained();
+            expect_first_page($sformatf("core reset %0d in mid-page", round), round == 1, first_clean, first_damaged);
+        end
+    endtask
+
+    // Channel resets that drop fragments of pages in mid-page. Complete pages
+    // of the channel, one of them damaged, wait behind a held egress and must
+    // keep their marks. The channel's lane-0 PC is held by refresh and its
+    // lane-1 PC waits before the last word of a fragment. The first page after
+    // the first reset is clean and after the second damaged. The two seeds
+    // reset all four channels between them.
+    task automatic error_channel_reset();
+        logic [31:0] status;
+        logic [33:0] page;
+        int          channel;
+        int          waited;
+        int          first_clean;
+        int          first_damaged;
+        int          drop_damaged;
+        string       name;
+
+        configure_lanes(60.0, 120.0, 0, 2, 12, 16);
+        book.ready_mode = READY_HIGH;
+        for (int round = 0; round < 2; round++) begin
+            channel = (2 * round + seed_value) % 4;
+            name    = $sformatf("channel %0d reset in mid-page", channel);
+            wait_drained();
+            forget_restarts();
+            first_clean   = book.first_clean;
+            first_damaged = book.first_damaged;
+            drop_damaged  = book.drop_damaged;
+
+            book.egress_hold = 1;
+            for (int i = 0; i < 4; i++) begin
+                page = 34'(test_random.next());
+                if (i == 1)
+                    inject_double(2 * channel + round % 2, page, test_random.range(0, 15), round % 3);
+                add_page(page);
+            end
+            wait_all_returned();
+            repeat (40)
+                @(posedge core_clk);
+
+            book.lane[2 * channel].add_refresh($realtime, $realtime + 300.0);
+            book.lane[2 * channel + 1].hold_last_word = 1;
+            add_pages(6, 0, 63, 0);
+            for (waited = 0; waited < 2000 && !(others_returned(channel) && book.lane[2 * channel + 1].word == 15); waited++)
+                @(posedge core_clk);
+            if (!others_returned(channel) || book.lane[2 * channel + 1].word != 15)
+                tb_fail($sformatf("%s: the pages are not in mid-page", name));
+
+            // Reset with a complete page leaving egress
+            book.egress_hold = 0;
+            while (!book.streaming || book.egress_beat < 8)
+                @(posedge core_clk);
+            #(test_random.real_range(0.05, 0.5));
+            phy_rst_n[channel] = 1'b0;
+            book.lane[2 * channel].initial_wait = 0;
+            book.lane[2 * channel + 1].initial_wait = 0;
+            book.lane[2 * channel + 1].hold_last_word = 0;
+            repeat (test_random.range(20, 40))
+                @(posedge core_clk);
+            #(test_random.real_range(0.0, 0.9));
+            phy_rst_n[channel] = 1'b1;
+
+            // First pages once the channel is back
+            status = '0;
+            for (waited = 0; waited < 100 && status[channel + 1] !== 1'b1; waited++)
+                register_read(REG_STATUS, status);
+            if (status[channel + 1] !== 1'b1)
+                tb_fail($sformatf("%s: STATUS reads %h long after the reset", name, status));
+            page = 34'(test_random.next());
+            if (round == 1 && seed_value % 2)
+                inject_double(2 * channel, page, 0, 1);
+            else if (round == 1)
+                inject_double((2 * channel + 3) % 8, page, 15, 2);
+            add_page(page);
+            add_pages(3, 0, 63, 0);
+            wait_drained();
+
+            if (book.drop_damaged == drop_damaged)
+                tb_fail($sformatf("%s: no page was damaged by dropped fragments", name));
+            expect_first_page(name, round == 1, first_clean, first_damaged);
+        end
+    endtask
+
     // Identity, status, counters and their clearing, offsets and unmapped
     // indices
     task automatic run_registers();
