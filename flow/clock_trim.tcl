# POST-ROUTE CLOCK TRIM ON THE ROUTED DATABASE
# The long spine hop from the feeder to a far bank is already a chain of the strongest
# repeaters, and sign-off's extraction reads it some 16 ps slower than the flow's (the
# whole run on the layout of 861ac55: -8.1 ps against the flow's +8.0 ps on one bank-3
# endpoint). The hop that follows, from the bank into its engine, has more than 90 ps to
# spare, so the bank's clock can be taken later. Each group named under clock_trim
# is measured on the routed and extracted layout:
#   in_setup   worst setup slack at the slow corner into the group from outside it,
#   in_hold    worst hold slack at the fast corner into the group from outside it,
#   out_setup  worst setup slack at the slow corner out of the group to outside it.
# Paths inside a group keep their timing, since launch and capture move together. A group
# whose in_setup is under the setup margin gets delay cells ahead of its trunk tap, as many
# as bring it over the margin at the assumed step per cell, and no more than out_setup and
# in_hold can give up while keeping their margins. Only the new cells are placed and only
# their nets are routed. Cells on paths still under the setup margin then take their SLVT
# twins (same footprint, no new wires). The stage measures the groups again on the new
# extraction and fails if the change took out_setup or in_hold under its margin.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] markers.tcl]

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set_layers

set block [ord::get_db_block]
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set trim [setting clock_trim]
proc trim {key} {
  return [dict get $::trim $key]
}

set report [open $work_dir/trim.rpt w]
puts $report "post-route clock trim of $level"
puts $report [format "margins: setup %.1f ps, hold %.1f ps; %s at an assumed %.1f ps a cell, at most %d a group" \
  [trim setup_margin] [trim hold_margin] [trim delay_cell] [trim delay_step] [trim max_cells]]

# GROUPS
# A group is one of the trunk's register groups (cts.trunk.groups): its registers match
# the group's name pattern, and its tap buffer drives the net that the trunk named after it.
proc group_pattern {name} {
  foreach group [setting cts trunk groups] {
    if {[dict get $group name] eq $name} {
      return [dict get $group cells]
    }
  }
  error "no trunk group $name"
}

proc group_registers {name} {
  set pattern [group_pattern $name]
  set registers {}
  foreach cell [get_cells -filter "is_sequential==1" *] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    error "group $name has no registers"
  }
  return $registers
}

proc group_tap {name} {
  set found {}
  foreach net [$::block getNets] {
    if {[regexp "^tap_${name}_net_\[0-9\]+\$" [$net getName]]} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    error "group $name: [llength $found] tap nets"
  }
  set driver [[lindex $found 0] getFirstOutput]
  if {$driver eq "NULL"} {
    error "group $name: its tap net has no driver"
  }
  return [$driver getInst]
}

# MEASURES
# Worst slack over path ends, leaving out the ends whose other side lies in the group.
proc worst_slack {ends pattern side} {
  set worst ""
  foreach end $ends {
    set other [get_full_name [get_property $end [expr {$side eq "in" ? "startpoint" : "endpoint"}]]]
    if {[regexp $pattern $other]} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no path [expr {$side eq "in" ? "into" : "out of"}] the group $pattern"
  }
  return $worst
}

proc measure {name} {
  set pattern [group_pattern $name]
  set registers [group_registers $name]
  set inputs [get_pins -of_objects $registers -filter "direction==input"]
  set options {-group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint}
  set in_setup [worst_slack [find_timing_paths -to $inputs -path_delay max -corner slow {*}$options] $pattern in]
  set in_hold [worst_slack [find_timing_paths -to $inputs -path_delay min -corner fast {*}$options] $pattern in]
  set out_setup [worst_slack [find_timing_paths -from $registers -path_delay max -corner slow {*}$options] $pattern out]
  return [list $in_setup $in_hold $out_setup]
}

proc report_measures {title} {
  puts $::report "\n$title"
  puts $::report [format "  %-10s %10s %10s %10s" group in_setup in_hold out_setup]
  set values [dict create]
  foreach name [trim groups] {
    set value [measure $name]
    dict set values $name $value
    puts $::report [format "  %-10s %10.2f %10.2f %10.2f" $name {*}$value]
  }
  flush $::report
  return $values
}

extract_parasitics -for_timing -ext_model_file $extraction_rules
set before [report_measures "before the trim (flow extraction, ps)"]

# DECISION
set step [trim delay_step]
set plan [dict create]
puts $report "\ndelay cells"
foreach name [trim groups] {
  lassign [dict get $before $name] in_setup in_hold out_setup
  set need 0
  if {$in_setup < [trim setup_margin]} {
    set need [expr {int(ceil(([trim setup_margin] - $in_setup) / $step))}]
  }
  set room_out [expr {int(floor(($out_setup - [trim setup_margin]) / $step))}]
  set room_hold [expr {int(floor(($in_hold - [trim hold_margin]) / $step))}]
  set count [tcl::mathfunc::max 0 [tcl::mathfunc::min $need $room_out $room_hold [trim max_cells]]]
  dict set plan $name $count
  set note ""
  if {$count < $need} {
    set note "  (short of the $need needed: room out $room_out, room in hold $room_hold, cap [trim max_cells])"
  }
  puts $report [format "  %-10s %d%s" $name $count $note]
}

# EDITS
# The cells go ahead of the tap buffer, at its place, so that the tap still drives the
# group's tree with its own slew.
set touched {}
set new_cells {}
set old_insts [$block getInsts]
dict for {name count} $plan {
  if {$count == 0} {
    continue
  }
  if {[llength $new_cells] == 0} {
    dict for {layer adjustment} [setting route layer_adjustments] {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
  }
  set tap [group_tap $name]
  set tap_input [$tap findITerm A]
  set sig_type [[$tap_input getNet] getSigType]
  lassign [$tap getLocation] tx ty
  for {set i 0} {$i < $count} {incr i} {
    lappend touched [$tap_input getNet]
    insert_buffer -load_pins [get_pins [$tap getName]/A] -buffer_cell [trim delay_cell] \
      -location [list [um $tx] [um $ty]] -buffer_name trim_delay -net_name trim_delay_net
    set net [$tap_input getNet]
    $net setSigType $sig_type
    set cell [[$net getFirstOutput] getInst]
    lappend new_cells $cell
    puts $report "  $name: [$cell getName] ([[$cell getMaster] getName]) ahead of [$tap getName]"
  }
  lappend touched [$tap_input getNet]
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
    lassign [$cell getLocation] x y
    puts $report [format "  %s placed at %.3f %.3f" [$cell getName] [um $x] [um $y]]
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
  clear_markers $work_dir/drc.rpt 2 "clock trim"

  # The port budgets were set from the clocks as they stood when the SDC was read, so the
  # SDC is read again on the edited clocks, and the wires extracted after it.
  read_timing_setup
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# VT SWAP ON THE PATHS LEFT UNDER THE MARGIN
# Port budgets count from the clock's mean arrival at the registers, taken at the
# register nearest the mean, so later banks move every port's budget: on the layout of
# 861ac55 the two cells moved that register from bank 0 to the north corridor, and the
# scan inputs into engines 0 and 1 lost 13.5 ps (+3.4 ps left). The placer's repair on
# routed wires is no help here: its working estimate read the bank-3 hop at -91 ps
# against +31 ps extracted, and it gave back 15 ps of that hop. Every cell of a path that
# is still under the setup margin at SS, registers aside, is swapped instead for its SLVT
# twin, which has the same footprint and pins, so no wire changes. Faster cells can only take hold slack,
# so the worst hold at FF is read before and after.
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem]} {
    return ""
  }
  if {[[ord::get_db] findMaster ${stem}_SL] eq "NULL"} {
    return ""
  }
  return ${stem}_SL
}

proc worst_hold {} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1]
  return [get_property [lindex $ends 0] slack]
}

set hold_before [worst_hold]
set swaps {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max [trim setup_margin]] {
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
      continue
    }
    # Registers keep their cells: their timing views and scan cells are the flow's.
    if {[get_property [get_cells [$inst getName]] is_sequential]} {
      continue
    }
    # Port buffers are held as the pin placement left them.
    if {[$inst isDoNotTouch]} {
      continue
    }
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
      dict set swaps [$inst getName] [list [[$inst getMaster] getName] $twin]
    }
  }
}
puts $report "\nVT swap: [dict size $swaps] cells on paths under [trim setup_margin] ps at SS"
dict for {name masters} $swaps {
  replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 1]] 0]
  puts $report "  $name [lindex $masters 0] -> [lindex $masters 1]"
}
set hold_after [worst_hold]
puts $report [format "worst hold at FF: %.2f ps before the swap, %.2f ps after" $hold_before $hold_after]
if {$hold_after < [trim hold_margin] && $hold_after < $hold_before} {
  close $report
  error "clock trim: the VT swap took the worst hold to $hold_after ps, under the margin"
}

if {[llength $new_cells] > 0 || [dict size $swaps] > 0} {
  set after [report_measures "after the trim (flow extraction, ps)"]
  set faults {}
  dict for {name value} $after {
    lassign $value in_setup in_hold out_setup
    lassign [dict get $before $name] was_setup was_hold was_out
    if {[dict get $plan $name] == 0} {
      continue
    }
    puts $report [format "  %-10s in_setup %+.2f ps, in_hold %+.2f ps, out_setup %+.2f ps" \
      $name [expr {$in_setup - $was_setup}] [expr {$in_hold - $was_hold}] [expr {$out_setup - $was_out}]]
    if {$out_setup < [trim setup_margin]} {
      lappend faults "$name: out_setup $out_setup ps under the margin"
    }
    if {$in_hold < [trim hold_margin]} {
      lappend faults "$name: in_hold $in_hold ps under the margin"
    }
    if {$in_setup < [trim setup_margin]} {
      puts $report "  $name: in_setup still under the margin"
    }
  }
  if {[llength $faults] > 0} {
    close $report
    error "clock trim: [join $faults {; }]"
  }
} else {
  puts $report "\nno group under the setup margin and no cell to swap: the database is written unchanged"
}
close $report

write_db $work_dir/trim.odb
