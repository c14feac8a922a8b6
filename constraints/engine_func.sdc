# CLOCK
create_clock -name clk -period 741 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The branch-input banks and the register files have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# MODE
# Functional paths are timed with the scan enable low, and shift is its own mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# SPINE AND RESET
set_input_delay {*}$core_clock -max 400 [get_ports {spine_* rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {spine_* rst_n}]

# A-PRIORI BEATS
set_input_delay {*}$core_clock -max 400 [get_ports apr_*]
set_input_delay {*}$core_clock -min 0 [get_ports apr_*]

# EXTRINSIC BEATS AND STATUS
set_output_delay {*}$core_clock -max 400 [get_ports {ext_* stat_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {ext_* stat_*}]

# SCAN
set_input_delay {*}$core_clock -max 400 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 400 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
