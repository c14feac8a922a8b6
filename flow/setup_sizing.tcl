# POST-ROUTE SIZING ON THE ROUTED DATABASE
# Paths that the routed repair and the clock trim leave under the setup floor at SS are
# mostly chains of buffers that the earlier stages already made SLVT, between a
# partition's pin and a port or a bank. Along each such path, every buffer and inverter
# (registers, port buffers and clock cells aside) is tried at each stronger drive of its
# own family and threshold, and keeps the one that gives the path's end the most slack,
# if that gains at least 0.5 ps. The trial times the cells on the wires as extracted, so
# the new cells are then placed with every other cell locked, their nets routed again and
# the design extracted again. Nets named by a router marker are routed again (at most two
# rounds, flow/markers.tcl). The stage fails on a marker left after that, if an end it
# worked on lost slack, or if the worst hold at FF fell under the hold margin; ends still
# under the floor are reported.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] markers.tcl]

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set_layers

set block [ord::get_db_block]
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set floor $::env(SIZING_SETUP_FLOOR)
set hold_margin $::env(SIZING_HOLD_MARGIN)
set max_ends $::env(SIZING_MAX_ENDS)

set report [open $work_dir/sizing.rpt w]
puts $report "post-route sizing of $level"
puts $report [format "setup floor %.1f ps at SS, hold margin %.1f ps at FF, at most %d ends" $floor $hold_margin $max_ends]

proc end_slack {end} {
  set paths [find_timing_paths -path_delay max -corner slow -to $end]
  return [get_property [lindex $paths 0] slack]
}

proc worst_hold {} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1]
  return [get_property [lindex $ends 0] slack]
}

proc late_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::floor] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $path]
  }
  return $ends
}

# End pin or port by name.
proc end_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# STRONGER CELLS
# Masters of the same function and threshold, by drive, without the ones the flow does
# not use.
proc drive_of {master} {
  if {[regexp {^(BUF|INV)x(\d+)(p\d+)?(f?)_ASAP7_75t_(SL|L|R)$} $master -> kind whole fraction fast vt]} {
    set value $whole
    if {$fraction ne ""} {
      set value "$whole.[string range $fraction 1 end]"
    }
    return [list $kind $vt $value $fast]
  }
  return {}
}

proc usable {master} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set drive [drive_of $name]
    if {$drive eq "" || ![usable $name] || [llength [get_lib_cells -quiet */$name]] == 0} {
      continue
    }
    lassign $drive kind vt value
    dict lappend families "$kind $vt" [list $value $name]
  }
}

proc stronger {master} {
  set drive [drive_of $master]
  if {$drive eq ""} {
    return {}
  }
  lassign $drive kind vt value fast
  set found {}
  foreach candidate [lsort -real -index 0 [dict get $::families "$kind $vt"]] {
    lassign $candidate other name
    if {$other > $value || ($other == $value && $fast eq "" && [string match *f_ASAP7* $name])} {
      lappend found $name
    }
  }
  return $found
}

proc sizable {inst} {
  if {[$inst isDoNotTouch] || [drive_of [[$inst getMaster] getName]] eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# DECISION
extract_parasitics -for_timing -ext_model_file $extraction_rules
set hold_before [worst_hold]
set ends [late_ends]
puts $report [format "\nbefore (flow extraction): %d ends under the floor, worst hold at FF %.2f ps" [llength $ends] $hold_before]
if {[llength $ends] > $max_ends} {
  close $report
  error "sizing: [llength $ends] ends under the floor, more than $max_ends"
}

set plan [dict create]
foreach item $ends {
  lassign $item name slack path
  set end [end_object $name]
  puts $report [format "  %-56s %8.2f ps" $name $slack]
  set done {}
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst getName] in $done || ![sizable $inst]} {
      continue
    }
    lappend done [$inst getName]
    set cell [get_cells [$inst getName]]
    set original [[$inst getMaster] getName]
    set best $original
    set best_slack [end_slack $end]
    foreach candidate [stronger $original] {
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      set trial [end_slack $end]
      if {$trial > $best_slack + 0.5} {
        set best $candidate
        set best_slack $trial
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $original} {
      dict set plan [$inst getName] [list $original $best]
      puts $report [format "    %-40s %s -> %s, end at %.2f ps" [$inst getName] $original $best $best_slack]
    }
  }
}

# EDITS
# The trial sizes are taken back and applied again inside an incremental route, so that
# the router knows which nets changed. Only the cells of the change move: every other
# cell is locked while the placer legalises them.
proc apply_sizes {changes} {
  global block
  dict for {layer adjustment} [setting route layer_adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set touched {}
  dict for {name masters} $changes {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 1]] 0]
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changes [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::work_dir/drc.rpt -verbose 1
}

if {[dict size $plan] > 0} {
  dict for {name masters} $plan {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 0]] 0]
  }
  apply_sizes $plan

  clear_markers $work_dir/drc.rpt 2 sizing

  # CHECK
  read_timing_setup
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set hold_after [worst_hold]
  set faults {}
  puts $report [format "\nafter (flow extraction): worst hold at FF %.2f ps" $hold_after]
  foreach item $ends {
    set name [lindex $item 0]
    set slack [end_slack [end_object $name]]
    set was [lindex $item 1]
    set note [expr {$slack < $floor ? "  still under the floor" : ""}]
    puts $report [format "  %-56s %8.2f ps (%+.2f)%s" $name $slack [expr {$slack - $was}] $note]
    if {$slack < $was - 0.5} {
      lappend faults [format "%s fell from %.2f to %.2f ps" $name $was $slack]
    }
  }
  if {$hold_after < $hold_margin && $hold_after < $hold_before} {
    lappend faults [format "worst hold at FF fell to %.2f ps" $hold_after]
  }
  if {[llength $faults] > 0} {
    puts $report "\nfaults:\n  [join $faults "\n  "]"
    close $report
    error "sizing: [join $faults {; }]"
  }
} else {
  puts $report "\nno cell to size: the database is written unchanged"
}
close $report

write_db $work_dir/sizing.odb
