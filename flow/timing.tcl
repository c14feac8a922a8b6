# CORNER
# Only this corner's cells and partition views are loaded. A session with several corners
# picks one reference register for the port budgets over all of them, where sign-off
# picks it at each corner alone.
set corner $::env(CORNER)
set mode $::env(MODE)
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

# PARASITICS, THEN CONSTRAINTS
# The SDC sets the port budgets from the clock arrivals it finds when it is read, so the
# SPEF must be in before it.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set tag ${mode}_$corner
write_sdc $work_dir/$tag.sdc

# SUMMARY
set summary $work_dir/$tag.rpt
set channel [open $summary w]
puts $channel "mode $mode corner $corner"
puts $channel "parasitics [file tail $::env(SPEF)], constraints $::env(SDC)"
close $channel
report_worst_slack -max >> $summary
report_tns -max >> $summary
report_worst_slack -min >> $summary
report_tns -min >> $summary
report_check_types -max_delay -min_delay >> $summary

# PORT BUDGET REFERENCES
set references [dict create]
set sdc [open $work_dir/$tag.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {set_(?:input|output)_delay .*-clock \[get_clocks (\{[^\}]+\}|\S+)\] .*-reference_pin \[get_pins (\{[^\}]+\}|\S+)\]} $line -> clock pin]} {
    dict lappend references [string trim $clock "{}"] [string trim $pin "{}"]
  }
}
close $sdc
set channel [open $summary a]
puts $channel "\nport budget references"
close $channel
dict for {clock pins} $references {
  foreach pin [lsort -unique $pins] {
    set channel [open $summary a]
    puts $channel "$clock at $pin, clock arrival early:late"
    close $channel
    report_arrival [get_pins $pin] >> $summary
  }
}

# PORT GROUPS
# Ports are grouped by their name up to the first underscore (apr_llr[3] in apr). Note that
# this timer takes an output delay against the reference register's early clock arrival for
# setup and its late one for hold, with the shared part of the tree credited, where sign-off
# takes the late one for setup and the early one for hold. Output groups therefore read worse
# here than at sign-off, by up to the spread of that register's arrival (57 ps at the top's
# slow corner on the layout of cdb57cd).
proc worst_path {paths} {
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc port_group {name} {
  if {[regexp {^([A-Za-z0-9]+)_} $name -> group]} {
    return $group
  }
  return [regsub {\[.*} $name {}]
}

set channel [open $summary a]
set groups [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  dict lappend groups "[port_group $name] $direction" $name
}

puts $channel "\nport groups (ps)"
puts $channel [format "  %-8s %-4s %5s %10s  %-40s %10s  %s" group dir ports setup "setup path" hold "hold path"]
foreach key [lsort [dict keys $groups]] {
  lassign $key group direction
  set ports [get_ports [dict get $groups $key]]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set row {}
  foreach delay {max min} {
    set worst [worst_path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
    if {$worst eq ""} {
      lappend row - "unconstrained"
    } else {
      lassign $worst slack from to
      lappend row [format %.2f $slack] "$from -> $to"
    }
  }
  puts $channel [format "  %-8s %-4s %5d %10s  %-40s %10s  %s" $group $direction [llength $ports] \
    [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3]]
}
close $channel

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $work_dir/${tag}_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $work_dir/${tag}_paths.rpt
report_checks -path_delay max -group_path_count 3 -format full -fields {cap slew fanout} >> $work_dir/${tag}_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full -fields {cap slew fanout} >> $work_dir/${tag}_paths.rpt

# EVERY ENDPOINT
# The worst setup and hold slack of each endpoint and capturing clock, with its startpoint.
set channel [open $work_dir/${tag}_endpoints.tsv w]
puts $channel "check\tclock\tslack_ps\tendpoint\tstartpoint"
foreach {delay check} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    puts $channel [join [list $check $clock [format %.3f [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] "\t"]
  }
}
close $channel
