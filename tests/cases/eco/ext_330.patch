--- a/detector_func.sdc
+++ b/detector_func.sdc
@@ -32,5 +32,5 @@
 
 # EXTRINSIC STREAM
-set_output_delay {*}$core_clock -max 405 [get_ports ext_*]
+set_output_delay {*}$core_clock -max 330 [get_ports ext_*]
 set_output_delay {*}$core_clock -min 0 [get_ports ext_*]
 
