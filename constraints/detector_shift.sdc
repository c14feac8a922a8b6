# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# The reset pins drive the logic directly in test mode, in place of the synchronizer outputs.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# CORE CLOCK PORTS
set_input_delay {*}$core_clock -max 3000 [get_ports {smp_* apr_valid apr_llr[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {smp_* apr_valid apr_llr[*]}]
set_output_delay {*}$core_clock -max 3000 [get_ports {apr_due* ext_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {apr_due* ext_*}]

# Chains 0 to 10 hold core flops, chain 11 the ring flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 3000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# RING CLOCK PORTS
set_input_delay {*}$ring_clock -max 3000 [get_ports {ring_in_* scan_in[11]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_* scan_in[11]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {ring_out_* scan_out[11]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_* scan_out[11]}]

# SCAN ENABLE
# The enable is left free, so that shift and capture are both timed at the tester period. It reaches
# the flops of both clocks, so it carries a delay for each.
set_input_delay {*}$core_clock -max 3000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

# RESET PINS
# The tester moves the reset pins only with the clocks stopped, so the pins are bounded to one tester period
# and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 10000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE HANDSHAKE
# The two tester clocks are not aligned. Paths between them pass synchronizers or words held by the
# handshake, and are bounded to one tester period with hold left out, as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 10000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
