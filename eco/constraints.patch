Egress error flag: egr_error takes the egress output budget.

--- a/constraints/yarrow_dqe.ports.sdc
+++ b/constraints/yarrow_dqe.ports.sdc
@@ -23,7 +23,8 @@
 
 set credit_inputs   [get_ports {crd_valid crd_queue* crd_page*}]
 set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
-set egress_outputs  [get_ports {egr_valid egr_data* egr_queue* egr_start egr_end}]
+set egress_outputs  [get_ports {egr_valid egr_data* egr_queue* egr_start egr_end
+                                egr_error}]
 
 set_input_delay  {*}$outside -max $credit_max   $credit_inputs
 set_input_delay  {*}$outside -min 0             $credit_inputs
