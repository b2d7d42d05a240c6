Egress error flag: the netlist benches of the top connect egr_error, and the reset check watches it.

--- a/tb/netlist/reset_top_tb.sv
+++ b/tb/netlist/reset_top_tb.sv
@@ -39,6 +39,7 @@
     logic              egr_valid;
     logic              egr_start;
     logic              egr_end;
+    logic              egr_error;
     logic              reg_ack;
     logic [3:0]        cmd_clk;
     logic [3:0][65:0]  cmd_link;
@@ -58,6 +59,7 @@
         .egr_queue            (),
         .egr_start            (egr_start),
         .egr_end              (egr_end),
+        .egr_error            (egr_error),
         .egr_ready            (1'b0),
         .reg_req              (1'b0),
         .reg_we               (1'b0),
@@ -152,6 +154,7 @@
             check("egr_valid", egr_valid);
             check("egr_start", egr_start);
             check("egr_end", egr_end);
+            check("egr_error", egr_error);
             check("reg_ack", reg_ack);
         end
 
--- a/tb/netlist/scan_shift_top_tb.sv
+++ b/tb/netlist/scan_shift_top_tb.sv
@@ -49,6 +49,7 @@
         .egr_queue            (),
         .egr_start            (),
         .egr_end              (),
+        .egr_error            (),
         .egr_ready            (1'b0),
         .reg_req              (1'b0),
         .reg_we               (1'b0),
