# CLOCK
create_clock -name clk -period 741 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The frame-buffer banks have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# MODE
# Functional paths are timed with the scan enable low, and shift is its own mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# SAMPLE STREAM
set_input_delay {*}$core_clock -max 360 [get_ports smp_*]
set_input_delay {*}$core_clock -min 0 [get_ports smp_*]

# CONFIGURATION AND RESET
set_input_delay {*}$core_clock -max 400 [get_ports {cfg_* rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {cfg_* rst_n}]

# SPINE
set_output_delay {*}$core_clock -max 450 [get_ports spine_*]
set_output_delay {*}$core_clock -min 0 [get_ports spine_*]

# STATUS
set_output_delay {*}$core_clock -max 400 [get_ports stat_*]
set_output_delay {*}$core_clock -min 0 [get_ports stat_*]

# SCAN
set_input_delay {*}$core_clock -max 400 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 400 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
