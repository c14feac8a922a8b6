source [file join [file dirname [info script]] corners.tcl]

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# FILL
# Plain fillers only: decap cells put in after routing can come too close to the wires.
filler_placement [setting route fill_cells]
global_connect
check_placement

# CHECKS
# The router's own check runs again with the fillers in, and any marker or open stops
# the stage.
detailed_route -check_only -output_drc $work_dir/final_drc.rpt
set markers [expr {[file size $work_dir/final_drc.rpt] > 0}]
set wiring_faults [check_wiring]
if {$markers || $wiring_faults > 0} {
  error "routing check: markers in final_drc.rpt, $wiring_faults wiring faults"
}

# RESULTS
# These are written ahead of extraction, which drops the router's patches.
write_db $work_dir/final.odb
write_def $work_dir/final.def
write_verilog $work_dir/final.v
write_verilog -include_pwr_gnd $work_dir/final_pg.v

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work_dir/final.spef
report_stage final $work_dir/final.rpt
report_clock_skew >> $work_dir/final.rpt
report_clock_skew -hold >> $work_dir/final.rpt
report_checks -path_delay max -group_path_count 5 -format full > $work_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full >> $work_dir/final_timing.rpt
report_design_area > $work_dir/final_area.rpt
