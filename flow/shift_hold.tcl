# POST-ROUTE SHIFT-MODE HOLD EDIT ON THE ROUTED DATABASE
# In the shift mode the scan enable is a tester input whose minimum delay counts from the
# clock's mean arrival at the registers. A register placed beside the enable's port, on a
# leaf that the tree reaches late, then sees the enable change before its own clock edge
# has passed. The stage works on one corner, the one named by CORNER_LIBS (the fast one,
# where hold is worst), in the shift mode's constraints, and on the flow's extraction of
# the routed database:
#   1. every hold path end under the margin whose path starts at an input port takes a
#      chain of delay cells ahead of that end pin, as many as bring it over the margin at
#      the assumed step per cell, and no more than SHIFT_HOLD_MAX;
#   2. only the new cells are placed (every other cell is locked) and only their nets and
#      the net they were cut from are routed again;
#   3. the stage extracts again, times the shift mode again and fails if any hold path end
#      is under the margin, or if the edit took any end that it did not touch lower.
# The mission mode holds the scan enable at 0 by case analysis, so these pins carry no
# mission-mode timing: the partition's timing views, which are written in the mission mode,
# see the edit only through the wires it moved.

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
set_layers

set block [ord::get_db_block]
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set delay_cell $::env(SHIFT_HOLD_CELL)
set delay_step $::env(SHIFT_HOLD_STEP)
set margin $::env(SHIFT_HOLD_MARGIN)
set max_cells $::env(SHIFT_HOLD_MAX)

set report [open $work_dir/shift_hold.rpt w]
puts $report "post-route shift-mode hold edit of $level"
puts $report [format "margin %.1f ps; %s at an assumed %.1f ps a cell, at most %d an end" \
  $margin $delay_cell $delay_step $max_cells]

# TIMING OF THE SHIFT MODE
# The SDC is read after extraction and on the propagated tree, as sign-off reads it, since
# its port budgets count from the clock arrivals.
proc time_shift_mode {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Hold slack of every path end under the given slack, as a dictionary of pin name to
# {slack startpoint}.
proc hold_ends {limit} {
  set ends [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max $limit] {
    dict set ends [get_full_name [get_property $end endpoint]] \
      [list [get_property $end slack] [get_full_name [get_property $end startpoint]]]
  }
  return $ends
}

# Worst hold slack over every path end.
proc worst_hold {} {
  set ends [find_timing_paths -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    error "shift hold: no hold path to time"
  }
  return [get_property [lindex $ends 0] slack]
}

# The report lists the worst ends, at most this many.
set listed 12

proc list_ends {ends} {
  set shown 0
  foreach {pin value} [lsort -stride 2 -index {1 0} -real [dict get $ends]] {
    if {[incr shown] > $::listed} {
      break
    }
    lassign $value slack start
    puts $::report [format "  %8.2f  %s <- %s" $slack $pin $start]
  }
}

time_shift_mode
set before [hold_ends [expr {$margin + 20.0}]]
puts $report [format "\nbefore the edit (flow extraction): worst hold %.2f ps, %d ends under %.1f ps, the worst:" \
  [worst_hold] [dict size $before] [expr {$margin + 20.0}]]
list_ends $before

# DECISION
set plan [dict create]
puts $report "\ndelay cells"
dict for {pin value} $before {
  lassign $value slack start
  if {$slack >= $margin} {
    continue
  }
  if {[llength [get_ports -quiet $start]] == 0} {
    close $report
    error "shift hold: $pin is under the margin ($slack ps) on a path from $start, which is no input port"
  }
  set need [expr {int(ceil(($margin - $slack) / $delay_step))}]
  if {$need > $max_cells} {
    close $report
    error "shift hold: $pin needs $need cells, more than the $max_cells allowed"
  }
  dict set plan $pin $need
  puts $report [format "  %-60s %d (from %s, %.2f ps)" $pin $need $start $slack]
}

# EDITS
# The cells go in a chain ahead of the end pin, at the register's place.
set new_cells {}
set touched {}
set old_insts [$block getInsts]
if {[dict size $plan] > 0} {
  dict for {layer adjustment} [setting route layer_adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}
dict for {pin count} $plan {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    lappend touched [$iterm getNet]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell -location [list [um $x] [um $y]] \
      -buffer_name shift_hold -net_name shift_hold_net
    set cell [[[$iterm getNet] getFirstOutput] getInst]
    lappend new_cells $cell
    puts $report "  [$cell getName] ([[$cell getMaster] getName]) ahead of $pin"
  }
  lappend touched [$iterm getNet]
}

if {[llength $new_cells] > 0} {
  # Only the new cells move: every other cell is locked while the placer legalises them.
  set locked {}
  foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach cell $new_cells {
    lassign [$cell getLocation] cx cy
    puts $report [format "  %s placed at %.3f %.3f" [$cell getName] [um $cx] [um $cy]]
  }

  # Wires of the nets whose pins changed are taken off and routed again.
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $work_dir/drc.rpt -verbose 1
  if {[file exists $work_dir/drc.rpt] && [file size $work_dir/drc.rpt] > 0} {
    close $report
    error "shift hold: the router left markers in drc.rpt"
  }

  # CHECK
  time_shift_mode
  set after [hold_ends [expr {$margin + 20.0}]]
  puts $report [format "\nafter the edit (flow extraction): worst hold %.2f ps, %d ends under %.1f ps, the worst:" \
    [worst_hold] [dict size $after] [expr {$margin + 20.0}]]
  list_ends $after
  dict for {pin count} $plan {
    if {[dict exists $after $pin]} {
      puts $report [format "  edited end %s: %.2f ps" $pin [lindex [dict get $after $pin] 0]]
    } else {
      puts $report "  edited end $pin: over [expr {$margin + 20.0}] ps"
    }
  }
  set faults {}
  dict for {pin value} $after {
    lassign $value slack start
    if {$slack < $margin} {
      lappend faults [format "%s at %.2f ps, under the margin" $pin $slack]
    }
    if {![dict exists $plan $pin] && [dict exists $before $pin]} {
      set was [lindex [dict get $before $pin] 0]
      if {$slack < $was - 0.5} {
        lappend faults [format "%s fell from %.2f to %.2f ps, and the edit did not touch it" $pin $was $slack]
      }
    }
  }
  if {[llength $faults] > 0} {
    puts $report "\nfaults:\n  [join $faults "\n  "]"
    close $report
    error "shift hold: [join $faults {; }]"
  }
  puts $report "\nevery hold path end at or over the margin"
} else {
  puts $report "\nno hold path end under the margin: the database is written unchanged"
}
close $report

write_db $work_dir/shift_hold.odb
