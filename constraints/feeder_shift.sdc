# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The frame-buffer banks have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]

# TESTER INTERFACE
# The scan enable is left free, so that shift and capture are both timed at the tester period.
set_input_delay {*}$shift_clock -max 3000 [get_ports {smp_* cfg_* rst_n scan_en scan_in*}]
set_input_delay {*}$shift_clock -min 0 [get_ports {smp_* cfg_* rst_n scan_en scan_in*}]
set_output_delay {*}$shift_clock -max 3000 [get_ports {spine_* stat_* scan_out*}]
set_output_delay {*}$shift_clock -min 0 [get_ports {spine_* stat_* scan_out*}]
