--- a/constraints/detector_func.sdc
+++ b/constraints/detector_func.sdc
@@ -25,13 +25,14 @@
 set_input_delay {*}$core_clock -min 0 [get_ports smp_*]
 
 # A-PRIORI STREAM
-set_input_delay {*}$core_clock -max 330 [get_ports {apr_valid apr_llr[*]}]
+# The FEC revision raises the FEC-side maximum delays from 330 to 405 ps.
+set_input_delay {*}$core_clock -max 405 [get_ports {apr_valid apr_llr[*]}]
 set_input_delay {*}$core_clock -min 0 [get_ports {apr_valid apr_llr[*]}]
-set_output_delay {*}$core_clock -max 330 [get_ports apr_due*]
+set_output_delay {*}$core_clock -max 405 [get_ports apr_due*]
 set_output_delay {*}$core_clock -min 0 [get_ports apr_due*]
 
 # EXTRINSIC STREAM
-set_output_delay {*}$core_clock -max 330 [get_ports ext_*]
+set_output_delay {*}$core_clock -max 405 [get_ports ext_*]
 set_output_delay {*}$core_clock -min 0 [get_ports ext_*]
 
 # REGISTER RING
