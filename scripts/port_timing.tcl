read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Patterns take * alone, as in the SDC: brackets stand for themselves.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

proc worst {port delay} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set found {- -}
  foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {[lindex $found 0] eq "-" || $slack < [lindex $found 0]} {
      set other [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
      set found [list [format %.3f $slack] [get_full_name $other]]
    }
  }
  return $found
}

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[matches [get_full_name $port] $::env(PORTS)]} {
    lappend ports $port
  }
}
if {[llength $ports] == 0} {
  error "no port matches $::env(PORTS)"
}

# WORST PATH OF EACH PORT
# The layout tool takes an output delay against another edge of the reference register's
# clock, so output figures are taken here, in OpenSTA, as sign-off takes them. A port under
# SETUP_FLOOR or HOLD_FLOOR fails the session.
set channel [open $::env(OUT) w]
puts $channel "port\tdirection\tsetup_ps\thold_ps\tsetup_path\thold_path"
set faults {}
set groups [dict create]
foreach port [lsort -dictionary -command {apply {{a b} {string compare -nocase [get_full_name $a] [get_full_name $b]}}} $ports] {
  set name [get_full_name $port]
  lassign [worst $port max] setup setup_path
  lassign [worst $port min] hold hold_path
  puts $channel [join [list $name [get_property $port direction] $setup $hold $setup_path $hold_path] "\t"]
  set group [regsub {\[.*} $name {}]
  foreach {check value} [list setup $setup hold $hold] {
    if {$value ne "-" && (![dict exists $groups $group $check] || $value < [lindex [dict get $groups $group $check] 0])} {
      dict set groups $group $check [list $value $name]
    }
  }
  foreach {floor value check} [list SETUP_FLOOR $setup setup HOLD_FLOOR $hold hold] {
    if {![info exists ::env($floor)]} {
      continue
    }
    if {$value eq "-" || $value < $::env($floor)} {
      lappend faults "$name $check $value ps"
    }
  }
}
close $channel

set summary [open $::env(OUT).rpt w]
puts $summary "ports [llength $ports], corner $::env(CORNER), parasitics [file tail $::env(SPEF)], constraints $::env(SDC)"
foreach floor {SETUP_FLOOR HOLD_FLOOR} {
  if {[info exists ::env($floor)]} {
    puts $summary "[string tolower [lindex [split $floor _] 0]] floor $::env($floor) ps"
  }
}
puts $summary [format "  %-14s %9s  %-14s %9s  %s" group setup_ps port hold_ps port]
dict for {group worst} $groups {
  lassign [expr {[dict exists $worst setup] ? [dict get $worst setup] : {- -}}] setup setup_port
  lassign [expr {[dict exists $worst hold] ? [dict get $worst hold] : {- -}}] hold hold_port
  puts $summary [format "  %-14s %9s  %-14s %9s  %s" $group $setup $setup_port $hold $hold_port]
}
puts $summary "under the floor: [llength $faults]"
foreach fault $faults {
  puts $summary "  $fault"
}
close $summary
if {[llength $faults] > 0} {
  error "port timing: [llength $faults] ports under the floor: [join [lrange $faults 0 9] {; }]"
}
