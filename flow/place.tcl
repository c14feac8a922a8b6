source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN)
read_timing_setup
set_layers

# LAYERS OF LONG NETS
# Nets named in the settings by their driving pins (the spine out of the feeder at the
# top) keep to the upper layers, whose wires are the least resistive; repeaters that
# repair puts on them inherit that.
if {[dict exists $settings place upper_nets]} {
  set block [ord::get_db_block]
  set upper {}
  foreach rule [setting place upper_nets] {
    foreach inst [$block getInsts] {
      if {![regexp -- [dict get $rule instance] [string map {\\ ""} [$inst getName]]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[string match [dict get $rule pins] [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend upper [[$iterm getNet] getName]
        }
      }
    }
    if {[llength $upper] == 0} {
      error "no nets on [dict get $rule instance] [dict get $rule pins]"
    }
    set_net_routing -layers [dict get $rule layers] [get_nets $upper]
    puts "[llength $upper] nets kept to [dict get $rule layers]"
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density [setting place density]

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
# A level whose clock tree is long (the top) repairs with a margin for the derates on
# that latency, which ideal clocks leave out.
set setup_margin [expr {[dict exists $settings place setup_margin] ? [setting place setup_margin] : 0}]
repair_timing -setup -setup_margin $setup_margin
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
