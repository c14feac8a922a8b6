source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTED_DB)
set corner $::env(CORNER)

# CONSTRAINTS WITHOUT THE PORT DRIVERS
# A driving cell on the clock port would be counted into every arc of the model, so the
# views are written from a copy of the SDC without set_driving_cell.
set source [open $::env(SDC)]
set copy [open $work_dir/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

# ROUTED TIMING
# The port budgets follow the built tree, and the arcs take the extracted wires.
set ::clock_tree_built 1
read_sdc $work_dir/views_$corner.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_timing_model -library_name ${level}_$corner -cell_name $level $work_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef
}
