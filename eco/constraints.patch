--- a/constraints/ats_func.sdc
+++ b/constraints/ats_func.sdc
@@ -28,11 +28,8 @@
 # cfg_rst_n changes at any time, so no hold check applies to it.
 set_false_path -hold -from [get_ports cfg_rst_n]
 
-# The layout flow sets flow_completion_budget to close tcpl_* and icpl_* with a margin over the budget signed off here.
-set completion_budget 340
-if {[info exists ::flow_completion_budget]} {
-  set completion_budget $::flow_completion_budget
-}
+# The top level raised the tcpl_* and icpl_* budgets from 340 ps to 425 ps in the late ECO.
+set completion_budget 425
 
 # Translation request
 set_input_delay {*}$core -max 340 [get_ports {treq_valid treq_data[*]}]
