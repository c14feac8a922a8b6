source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN)
read_timing_setup
set_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density [setting place density]

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $work_dir/timing.rpt
report_tns >> $work_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full >> $work_dir/timing.rpt
report_design_area > $work_dir/area.rpt

write_db $work_dir/placed.odb
write_def $work_dir/placed.def
write_verilog $work_dir/placed.v
