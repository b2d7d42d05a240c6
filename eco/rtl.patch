Egress error flag: a damage mark per slot, egr_error at the egress port, ID revision 2.

--- a/rtl/top/dqe_egress.sv
+++ b/rtl/top/dqe_egress.sv
@@ -12,6 +12,7 @@
     input  logic [4:0]       head_slot,
     input  logic             head_complete,
     input  logic [7:0]       head_dropped,
+    input  logic             head_error,
     input  logic [5:0]       head_queue,
     output logic             release_valid,
     output logic [4:0]       release_slot,
@@ -28,6 +29,7 @@
     output logic [5:0]       egr_queue,
     output logic             egr_start,
     output logic             egr_end,
+    output logic             egr_error,
     input  logic             egr_ready,
 
     output logic             page_sent,
@@ -96,6 +98,7 @@
     logic [5:0] queue1;
     logic       first1;
     logic       last1;
+    logic       error1;
 
     logic            valid2;
     logic [1:0][7:0] mask2;
@@ -106,6 +109,7 @@
     logic [5:0]      queue2;
     logic            first2;
     logic            last2;
+    logic            error2;
 
     logic       valid3;
     logic [2:0] start_bank3;
@@ -113,12 +117,14 @@
     logic [5:0] queue3;
     logic       first3;
     logic       last3;
+    logic       error3;
 
     logic            valid4;
     logic [3:0][7:0] word_select;
     logic [5:0]      queue4;
     logic            first4;
     logic            last4;
+    logic            error4;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -159,6 +165,7 @@
         queue1      <= head_queue;
         first1      <= beat == 5'd0;
         last1       <= beat == 5'd31;
+        error1      <= head_error;
     end
 
     always_ff @(posedge clk) begin
@@ -169,6 +176,7 @@
         queue2      <= queue1;
         first2      <= first1;
         last2       <= last1;
+        error2      <= error1;
 
         read_address <= {slot2, fragment2};
         start_bank3  <= start_bank2;
@@ -176,10 +184,12 @@
         queue3       <= queue2;
         first3       <= first2;
         last3        <= last2;
+        error3       <= error2;
 
         queue4 <= queue3;
         first4 <= first3;
         last4  <= last3;
+        error4 <= error3;
     end
 
     // Bank-to-word rotation, zero for a dropped fragment
@@ -223,9 +233,13 @@
     assign take_incoming = advance & fifo_empty & valid4;
     assign push          = valid4 & ~(advance & fifo_empty);
 
+    logic [ENTRIES-1:0] fifo_error;
+    logic               fifo_head_error;
+
     for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
         logic             entry_clk;
         logic [WIDTH-1:0] entry_beat;
+        logic             entry_error;
 
         dqe_clock_gate u_entry_gate (
             .clk         (clk),
@@ -235,10 +249,12 @@
         );
 
         always_ff @(posedge entry_clk) begin
-            entry_beat <= incoming_beat;
+            entry_beat  <= incoming_beat;
+            entry_error <= error4;
         end
 
         assign fifo_entry[entry] = entry_beat;
+        assign fifo_error[entry] = entry_error;
     end
 
     always_comb begin
@@ -248,6 +264,8 @@
         end
     end
 
+    assign fifo_head_error = |(fifo_read_slot & fifo_error);
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             fifo_write_slot <= ENTRIES'(1);
@@ -274,14 +292,17 @@
             egr_queue <= '0;
             egr_start <= 1'b0;
             egr_end   <= 1'b0;
+            egr_error <= 1'b0;
         end else begin
             if (advance) begin
                 egr_valid <= ~fifo_empty | valid4;
             end
             if (take_fifo) begin
                 {egr_queue, egr_start, egr_end} <= fifo_head[7:0];
+                egr_error                       <= fifo_head_error;
             end else if (take_incoming) begin
                 {egr_queue, egr_start, egr_end} <= incoming_beat[7:0];
+                egr_error                       <= error4;
             end
         end
     end
--- a/rtl/top/dqe_regs.sv
+++ b/rtl/top/dqe_regs.sv
@@ -40,13 +40,17 @@
     output logic [5:0]      offset_read_queue,
     input  logic [2:0]      offset_read_value,
 
+    // Double-bit reports for the slot table, a cycle after the partitions
+    output logic [7:0]      ded_report,
+    output logic [7:0][4:0] ded_report_slot,
+
     // Slot of the captured double-bit word
     output logic [4:0]      error_slot,
     input  logic [5:0]      error_queue,
     input  logic [33:0]     error_page
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h5944_0001;
+    localparam logic [31:0] ID_VALUE = 32'h5944_0002;
 
     localparam logic [11:0] ADDR_ID          = 12'h000;
     localparam logic [11:0] ADDR_STATUS      = 12'h001;
@@ -172,6 +176,8 @@
     end
 
     assign channels_ready = &ready_state;
+    assign ded_report      = ded_event;
+    assign ded_report_slot = ded_slot;
 
     // -------------------------------------------------------------------------
     // Counters
--- a/rtl/top/dqe_slot_table.sv
+++ b/rtl/top/dqe_slot_table.sv
@@ -24,10 +24,15 @@
     input  logic [4:0]      head_slot,
     output logic            head_complete,
     output logic [7:0]      head_dropped,
+    output logic            head_error,
     output logic [5:0]      head_queue,
     input  logic            release_valid,
     input  logic [4:0]      release_slot,
 
+    // Double-bit reports by PC, with the slot of each word
+    input  logic [7:0]      ded_report,
+    input  logic [7:0][4:0] ded_report_slot,
+
     // Double-bit error capture
     input  logic [4:0]      error_slot,
     output logic [5:0]      error_queue,
@@ -202,6 +207,57 @@
     assign head_dropped  = dropped[head_slot];
 
     // -------------------------------------------------------------------------
+    // Damaged pages
+    // -------------------------------------------------------------------------
+
+    // The register block samples the reports beside the partitions, so they
+    // are registered again here before the slots are matched. A report
+    // always comes before its word's bank write, so the mark is set before
+    // the slot completes and stays until the slot is released.
+    logic [7:0]      report_valid;
+    logic [7:0][4:0] report_slot;
+    logic [31:0]     uncorrectable;
+    logic [31:0]     report_hit;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            report_valid <= '0;
+        end else begin
+            report_valid <= ded_report;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        report_slot <= ded_report_slot;
+    end
+
+    always_comb begin
+        for (int slot = 0; slot < 32; slot++) begin
+            report_hit[slot] = 1'b0;
+            for (int pc = 0; pc < 8; pc++) begin
+                report_hit[slot] = report_hit[slot]
+                                 | (report_valid[pc] & (report_slot[pc] == 5'(slot)));
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            uncorrectable <= '0;
+        end else begin
+            for (int slot = 0; slot < 32; slot++) begin
+                if (free_request && free_request_slot == 5'(slot)) begin
+                    uncorrectable[slot] <= 1'b0;
+                end else if (report_hit[slot]) begin
+                    uncorrectable[slot] <= 1'b1;
+                end
+            end
+        end
+    end
+
+    assign head_error = uncorrectable[head_slot] | (|dropped[head_slot]);
+
+    // -------------------------------------------------------------------------
     // Assertions
     // -------------------------------------------------------------------------
 
@@ -219,6 +275,10 @@
                 else $error("free slot %0d released", free_request_slot);
             assert (!(free_request && !word_count[free_request_slot][7]))
                 else $error("slot %0d released before it was complete", free_request_slot);
+            for (int slot = 0; slot < 32; slot++) begin
+                assert (!(report_hit[slot] && (slot_free[slot] || word_count[slot][7])))
+                    else $error("double-bit report for slot %0d after it completed", slot);
+            end
         end
     end
 
--- a/rtl/top/yarrow_dqe.sv
+++ b/rtl/top/yarrow_dqe.sv
@@ -25,6 +25,7 @@
     output logic [5:0]   egr_queue,
     output logic         egr_start,
     output logic         egr_end,
+    output logic         egr_error,
     input  logic         egr_ready,
 
     // Register port
@@ -174,6 +175,7 @@
     logic [4:0]       head_slot;
     logic             head_complete;
     logic [7:0]       head_dropped;
+    logic             head_error;
     logic [5:0]       head_queue;
     logic             release_valid;
     logic [4:0]       release_slot;
@@ -199,6 +201,8 @@
     logic [5:0]       offset_read_queue;
     logic [2:0]       offset_read_value;
     logic [4:0]       error_slot;
+    logic [7:0]       ded_report;
+    logic [7:0][4:0]  ded_report_slot;
     logic [5:0]       error_queue;
     logic [33:0]      error_page;
 
@@ -502,9 +506,12 @@
         .head_slot     (head_slot),
         .head_complete (head_complete),
         .head_dropped  (head_dropped),
+        .head_error    (head_error),
         .head_queue    (head_queue),
         .release_valid (release_valid),
         .release_slot  (release_slot),
+        .ded_report    (ded_report),
+        .ded_report_slot (ded_report_slot),
         .error_slot    (error_slot),
         .error_queue   (error_queue),
         .error_page    (error_page),
@@ -640,6 +647,7 @@
         .head_slot     (head_slot),
         .head_complete (head_complete),
         .head_dropped  (head_dropped),
+        .head_error    (head_error),
         .head_queue    (head_queue),
         .release_valid (release_valid),
         .release_slot  (release_slot),
@@ -652,6 +660,7 @@
         .egr_queue     (egr_queue),
         .egr_start     (egr_start),
         .egr_end       (egr_end),
+        .egr_error     (egr_error),
         .egr_ready     (egr_ready),
         .page_sent     (page_sent),
         .idle          (egress_idle)
@@ -687,6 +696,8 @@
         .offset_write_value (offset_write_value),
         .offset_read_queue  (offset_read_queue),
         .offset_read_value  (offset_read_value),
+        .ded_report         (ded_report),
+        .ded_report_slot    (ded_report_slot),
         .error_slot         (error_slot),
         .error_queue        (error_queue),
         .error_page         (error_page)
