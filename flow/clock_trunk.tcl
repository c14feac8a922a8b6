# DESIGNED CLOCK TRUNK OF THE TOP
# Sourced by cts.tcl where the level's settings have cts.trunk. The tree builder, left to
# the whole clock, reached the partitions' clock pins through chains of a dozen buffers
# and clocked the top's registers some 750 ps after the pin, so every path between the
# top and a partition carried the derates of that whole latency. Here the clock port
# drives a trunk of strong buffers along the south corridor. Each partition's clock pin
# gets a tap buffer of its own; each group of the top's registers gets a tap whose net
# the tree builder takes as a root. The taps are then delayed so that every group's mean
# arrival meets the partitions' registers, whose latency inside is the insertion delay
# of their timing views (max_clock_tree_path at the slew that reaches their pin). A group
# may be given an offset: the spine banks of the far engines are clocked later, which
# lends the long hop from the feeder time that the short hop into the engine has spare.

set trunk [setting cts trunk]
proc trunk {key} {
  return [dict get $::trunk $key]
}

set core [$block getCoreArea]
set core_bottom [um [$core yMin]]
set trunk_y [expr {$core_bottom + [trunk height]}]

proc bterm_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer of the trunk, placed and wired from net input to net output.
set trunk_count 0
proc trunk_buffer {prefix master x y input output} {
  global block trunk_count
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master ${prefix}_[incr trunk_count]]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set net_count 0
set trunk_nets {}
proc clock_net {name} {
  global block net_count trunk_nets
  # Nets and cells get names of their own, since a SPEF node inst:pin must not read as a net.
  set net [odb::dbNet_create $block ${name}_net_[incr net_count]]
  if {[string match trunk_* $name]} {
    lappend trunk_nets [$net getName]
  }
  $net setSigType CLOCK
  return $net
}

# SINKS
set port [$block findBTerm [trunk clock]]
set root_net [$port getNet]
set partition_pins {}
set group_sinks [dict create]
set loose {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [string map {\\ ""} [$inst getName]]
  if {[is_macro $inst]} {
    lappend partition_pins $iterm
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CLKBUF)} $master]} {
    error "the clock net [$root_net getName] already has a buffer ([$inst getName]) before its tree"
  }
  set found ""
  foreach group [trunk groups] {
    if {[regexp -- [dict get $group cells] $name]} {
      set found [dict get $group name]
      break
    }
  }
  if {$found eq ""} {
    lappend loose $iterm
  } else {
    dict lappend group_sinks $found $iterm
  }
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Sinks of no group go to the group whose centre is nearest.
foreach iterm $loose {
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance 0
  dict for {name sinks} $group_sinks {
    lassign [centroid $sinks] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend group_sinks $best $iterm
}

foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

# TRUNK
# Nodes every pitch along the corridor, east and west of the root, as far as the taps reach.
set pitch [trunk pitch]
lassign [bterm_centre $port] port_x port_y
set taps {}
foreach iterm $partition_pins {
  lassign [iterm_centre $iterm] x y
  lappend taps [list pin $iterm $x $y]
}

# A group north of the partitions is reached by a riser through the channel nearest its centre.
set boxes {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}
set boxes [lsort -real -index 0 $boxes]
set channels {}
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lappend channels [expr {([lindex $boxes $i-1 1] + [lindex $boxes $i 0]) / 2}]
}
set row_top [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]

# A group marked split takes a tap for each channel, each sink going to the nearest one.
foreach group [trunk groups] {
  set name [dict get $group name]
  if {![dict exists $group split] || ![dict get $group split] || ![dict exists $group_sinks $name]} {
    continue
  }
  set parts [dict create]
  foreach iterm [dict get $group_sinks $name] {
    lassign [iterm_centre $iterm] x y
    set best 0
    for {set i 1} {$i < [llength $channels]} {incr i} {
      if {abs([lindex $channels $i] - $x) < abs([lindex $channels $best] - $x)} {
        set best $i
      }
    }
    dict lappend parts ${name}_$best $iterm
  }
  dict unset group_sinks $name
  set group_sinks [dict merge $group_sinks $parts]
}

dict for {name sinks} $group_sinks {
  lassign [centroid $sinks] cx cy
  lappend taps [list group $name $cx $cy]
}

set xs [lmap tap $taps {lindex $tap 2}]
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set report [open $work_dir/trunk.rpt w]

set root_out [clock_net trunk_root]
set root [trunk_buffer trunk_root [trunk cell] $port_x [expr {$core_bottom + 2}] $root_net $root_out]
puts $report "root [$root getName] at $port_x"

# nodes: list of {x net}
set nodes [list [list $port_x $root_out]]
foreach direction {1 -1} {
  set net $root_out
  set x $port_x
  while {($direction > 0 && $x + $pitch / 2 < $east) || ($direction < 0 && $x - $pitch / 2 > $west)} {
    set x [expr {$x + $direction * $pitch}]
    set x [expr {max($west, min($east, $x))}]
    set next [clock_net trunk_node]
    trunk_buffer trunk_node [trunk cell] $x $trunk_y $net $next
    lappend nodes [list $x $next]
    puts $report "node at [format %.1f $x]"
    set net $next
  }
}

proc nearest_node {x} {
  set best ""
  foreach node $::nodes {
    if {$best eq "" || abs([lindex $node 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $node
    }
  }
  return $best
}

# TAPS
# target: {name tap_instance kind (pin or group) iterm_or_net}
set targets {}
foreach tap $taps {
  lassign $tap kind what x y
  if {$kind eq "pin"} {
    set inst [$what getInst]
    set label [string map {\\ ""} [$inst getName]]
    set node [nearest_node $x]
    set out [clock_net tap_pin]
    set buffer [trunk_buffer tap_pin [trunk tap_cell] $x [expr {$trunk_y + 4}] [lindex $node 1] $out]
    $what connect $out
    lappend targets [list $label $buffer pin $what]
    puts $report "pin tap for $label at [format %.1f $x]"
    continue
  }
  set sinks [dict get $group_sinks $what]
  set input ""
  if {$y > $row_top} {
    # riser through the nearest channel
    set channel [lindex [lsort -real -command [list apply {{x a b} {
      expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}} $x] $channels] 0]
    set node [nearest_node $channel]
    set net [lindex $node 1]
    set ry [expr {$trunk_y + [trunk riser_pitch]}]
    while {$ry < $row_top} {
      set next [clock_net trunk_riser]
      trunk_buffer trunk_riser [trunk cell] $channel $ry $net $next
      set net $next
      set ry [expr {$ry + [trunk riser_pitch]}]
    }
    set input $net
    set tap_x $channel
    set tap_y [expr {$row_top + 4}]
  } else {
    set input [lindex [nearest_node $x] 1]
    set tap_x $x
    set tap_y [expr {$trunk_y + 4}]
  }
  set out [clock_net tap_$what]
  set buffer [trunk_buffer tap_group [trunk tap_cell] $tap_x $tap_y $input $out]
  foreach iterm $sinks {
    $iterm connect $out
  }
  lappend targets [list $what $buffer group $out]
  puts $report "group tap for $what ([llength $sinks] sinks) at [format %.1f $tap_x] [format %.1f $tap_y]"
}

# The trunk and risers keep to the upper layers, whose wires are the least resistive.
set_net_routing -layers [trunk layers] [get_nets $trunk_nets]

set group_nets [lmap target $targets {
  if {[lindex $target 2] ne "group"} continue
  lindex $target 3
}]

# INSERTION DELAY OF A PARTITION
# Read from its slow view: max_clock_tree_path of the clock pin, rise, at the given slew.
proc view_insertion {master slew} {
  foreach lib [dict get $::corner_libs slow] {
    if {[file rootname [file tail $lib]] ne "${master}_slow"} {
      continue
    }
    set text [read [set channel [open $lib]]]
    close $channel
    set at [string first {pin("clk")} $text]
    set at [string first max_clock_tree_path $text $at]
    if {$at < 0 || ![regexp -start $at {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
      error "no max_clock_tree_path on the clock pin in $lib"
    }
    if {![regexp "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> index]} {
      error "no table template $template in $lib"
    }
    set xs [split [string map {" " ""} $index] ,]
    set ys [split [string map {" " ""} $values] ,]
    if {$slew <= [lindex $xs 0]} {
      return [lindex $ys 0]
    }
    for {set i 1} {$i < [llength $xs]} {incr i} {
      if {$slew <= [lindex $xs $i]} {
        set x0 [lindex $xs $i-1]
        set x1 [lindex $xs $i]
        return [expr {[lindex $ys $i-1] + ([lindex $ys $i] - [lindex $ys $i-1]) * ($slew - $x0) / ($x1 - $x0)}]
      }
    }
    return [lindex $ys end]
  }
  error "no slow view for $master"
}

# ARRIVALS
# Late arrival at the slow corner: a partition's at its clock pin plus its insertion
# delay, a group's as the mean over its registers.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no single timing pin for $name"
  }
  return $pin
}

# Placement estimates price the trunk's long wires on the lower layers, some 60 ps a stage
# too slow, so the arrivals are measured on a global route that keeps the trunk on its
# layers.
proc trunk_parasitics {} {
  dict for {layer adjustment} [setting route layer_adjustments] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

proc measure_targets {} {
  trunk_parasitics
  set values [dict create]
  foreach target $::targets {
    lassign $target label buffer kind what
    if {$kind eq "pin"} {
      set pin [sta_pin $what]
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      set insertion [view_insertion [[[$what getInst] getMaster] getName] $slew]
      dict set values $label [list [expr {$arrival + $insertion}] $arrival $insertion]
    } else {
      set sum 0.0
      set count 0
      set low ""
      set high ""
      foreach iterm [dict get $::group_sinks $label] {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        incr count
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
      }
      dict set values $label [list [expr {$sum / $count}] $low $high]
    }
  }
  return $values
}

proc report_targets {title values} {
  puts $::report "\n$title (slow corner, late, ps)"
  dict for {label value} $values {
    lassign $value effective a b
    if {[lsearch -index 0 -inline $::targets $label] ne "" && [lindex [lsearch -index 0 -inline $::targets $label] 2] eq "pin"} {
      puts $::report [format "  %-24s %7.1f  (pin %.1f + insertion %.1f)" $label $effective $a $b]
    } else {
      puts $::report [format "  %-24s %7.1f  (registers %.1f to %.1f)" $label $effective $a $b]
    }
  }
}

# BALANCE
# Each target short of the latest gets delay cells ahead of its tap buffer, so the tap
# still drives its partition pin or tree with its own slew.
proc target_offset {label} {
  set offsets [expr {[dict exists $::trunk offsets] ? [trunk offsets] : {}}]
  return [expr {[dict exists $offsets $label] ? [dict get $offsets $label] : 0.0}]
}

proc aligned {values label} {
  return [expr {[lindex [dict get $values $label] 0] - [target_offset $label]}]
}

proc balance_trunk {} {
  set step [dict create]
  set added [dict create]
  foreach target $::targets {
    dict set step [lindex $target 0] [trunk delay_step]
    dict set added [lindex $target 0] 0
  }
  set values [measure_targets]
  report_targets "before balancing" $values
  for {set round 1} {$round <= [trunk rounds]} {incr round} {
    set latest [tcl::mathfunc::max {*}[lmap {label value} $values {aligned $values $label}]]
    set changed 0
    set before $values
    set inserted [dict create]
    foreach target $::targets {
      lassign $target label buffer kind what
      set deficit [expr {$latest - [aligned $values $label]}]
      set count [expr {int(floor($deficit / [dict get $step $label]))}]
      if {$deficit <= [trunk tolerance] || $count < 1} {
        continue
      }
      lassign [$buffer getLocation] bx by
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell [trunk delay_cell] \
          -location [list [um $bx] [um $by]] -buffer_name trunk_delay -net_name trunk_delay_net
      }
      dict set inserted $label $count
      dict incr added $label $count
      set changed 1
    }
    if {!$changed} {
      break
    }
    set values [measure_targets]
    dict for {label count} $inserted {
      set gained [expr {[lindex [dict get $values $label] 0] - [lindex [dict get $before $label] 0]}]
      if {$gained > 0} {
        dict set step $label [expr {$gained / $count}]
      }
    }
    report_targets "after round $round" $values
  }
  puts $::report "\ndelay cells added: $added"
  set latest [tcl::mathfunc::max {*}[lmap {label value} $values {aligned $values $label}]]
  set earliest [tcl::mathfunc::min {*}[lmap {label value} $values {aligned $values $label}]]
  puts $::report [format "spread of the targets, offsets taken off: %.1f ps" [expr {$latest - $earliest}]]
}
