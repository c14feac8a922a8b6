# CLOCKS
create_clock -name clk -period 741 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional paths are timed with scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# SAMPLE STREAM
set_input_delay {*}$core_clock -max 300 [get_ports smp_*]
set_input_delay {*}$core_clock -min 0 [get_ports smp_*]

# A-PRIORI STREAM
set_input_delay {*}$core_clock -max 330 [get_ports {apr_valid apr_llr[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {apr_valid apr_llr[*]}]
set_output_delay {*}$core_clock -max 330 [get_ports apr_due*]
set_output_delay {*}$core_clock -min 0 [get_ports apr_due*]

# EXTRINSIC STREAM
set_output_delay {*}$core_clock -max 330 [get_ports ext_*]
set_output_delay {*}$core_clock -min 0 [get_ports ext_*]

# REGISTER RING
set_input_delay {*}$ring_clock -max 3000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 3000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# SCAN
# Chain 11 holds the ring flops and is timed against the ring clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max 330 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 330 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 3000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[11]}]

# RESET PINS
# Both reset pins are asynchronous and feed only the first stage of their own synchronizer.
# The wire is bounded to one period of the synchronizing clock, and hold means nothing for an asynchronous edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 741
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 8000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE HANDSHAKE
# The request, acknowledge and ready bits pass two-flop synchronizers, and the address and data words
# are held by the handshake until the far side has taken them. Each path is bounded to one core period,
# clock latency aside, so that no word arrives after its synchronized qualifier. Hold does not apply between
# asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 741
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 741
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
