# CORNER
# The set-up reads the slow cells when no corner's list is given, so a missing list or a
# partition view of another corner stops the session before anything is read.
set corner $::env(CORNER)
if {![info exists ::env(CORNER_LIBS)]} {
  error "no cell libraries given for the $corner corner"
}
foreach lib $::env(BLOCK_LIBS) {
  if {![string match *_$corner.lib $lib]} {
    error "partition view $lib is not of the $corner corner"
  }
}

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTED_DB)
file mkdir $work_dir/session

# PHYSICAL VIEWS
# Written once, in the slow corner's session, and ahead of extraction, which drops the
# router's patches.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef
  write_verilog $work_dir/$level.v
}

# CONSTRAINTS WITHOUT THE PORT DRIVERS
# A driving cell on the clock port would be counted into every arc of the model.
set model_sdc $work_dir/session/model_$corner.sdc
set source [open $::env(SDC)]
set copy [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

# ROUTED TIMING
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The kit's extraction rules hold a single RC model, so one SPEF serves every corner.
if {$corner eq "slow"} {
  write_spef $work_dir/$level.spef
}

# TIMING VIEW
# Only this corner's cells and partition views are loaded, so the model cannot take
# another corner's delays.
write_timing_model -library_name ${level}_$corner -cell_name $top $work_dir/${level}_$corner.lib
