source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACED)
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
read_sdc $work_dir/views_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $work_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef
}
