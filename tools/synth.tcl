# Usage from make: the level's settings come in through the environment.
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_DIR)
set rtl_files  $::env(SYNTH_FILES)
set boxes      [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow standard cells come first because the first library sets the time unit (ps).
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DESIGN RULES
# Registers are kept one to one with the RTL, so that the equivalence check and the
# sign-off register check can pair them, and no register stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Shares above the default price keep the leaky SLVT cells to the paths that need them.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

set rtl_options [list -top $top -ignore_assertions]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$rtl_files

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
