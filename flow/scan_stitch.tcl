set block [ord::get_db_block]
set band_height [expr {4 * [um [[find_site [setting floorplan site]] getHeight]]}]

# CLOCK ROOTS
# A flop's clock is traced back through buffers, inverters and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend flops_by_clock $root $inst
}

# ORDER BY LOCATION
# The flops of one clock are split west to east into its chains. Each chain makes a
# loop, north through the west half of its flops and back south through the east half,
# back and forth across bands of four rows.
proc serpentine {flops band_height direction} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$direction * int([um $y] / $band_height)}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc loop_order {flops band_height} {
  set half [expr {[llength $flops] / 2}]
  set up   [serpentine [lrange $flops 0 [expr {$half - 1}]] $band_height 1]
  set down [serpentine [lrange $flops $half end] $band_height -1]
  return [concat $up $down]
}

# The loop is opened where it passes closest to the scan pins, so that neither end of
# the chain has a long wire to its pin.
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc open_loop {order in_port out_port} {
  lassign [pin_centre $in_port] in_x in_y
  lassign [pin_centre $out_port] out_x out_y
  set count [llength $order]
  set best 0
  set best_cost inf
  for {set index 0} {$index < $count} {incr index} {
    lassign [[lindex $order [expr {($index + 1) % $count}]] getLocation] first_x first_y
    lassign [[lindex $order $index] getLocation] last_x last_y
    set cost [expr {abs($first_x - $in_x) + abs($first_y - $in_y) + abs($last_x - $out_x) + abs($last_y - $out_y)}]
    if {$cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  set start [expr {($best + 1) % $count}]
  return [concat [lrange $order $start end] [lrange $order 0 [expr {$start - 1}]]]
}

# CHAINS
set chains [setting scan chains]
set chains_by_clock [dict create]
foreach chain $chains {
  dict lappend chains_by_clock [dict get $chain clock] $chain
}
foreach root [dict keys $flops_by_clock] {
  if {![dict exists $chains_by_clock $root]} {
    error "scan flops on clock '$root' have no chain"
  }
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# A chain must not end on the first stage of a synchronizer, whose capture is not
# timed; such a flop trades places with the one before it.
proc move_off_end {order patterns} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    set bad 0
    foreach pattern $patterns {
      if {[string match *$pattern* [[lindex $order $index] getName]]} {
        set bad 1
      }
    }
    if {!$bad} {
      break
    }
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

set report [open $work_dir/scan.rpt w]
dict for {root clock_chains} $chains_by_clock {
  set flops {}
  if {[dict exists $flops_by_clock $root]} {
    set flops [lsort -integer -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $flops_by_clock $root]]
  }
  set count [llength $clock_chains]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $clock_chains $index]
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set in_port  [$block findBTerm [dict get $chain in]]
    set out_port [$block findBTerm [dict get $chain out]]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan ports of $chain are missing"
    }
    set order [loop_order [lrange $flops $first $last] $band_height]
    if {[llength $order] > 0} {
      set order [open_loop $order $in_port $out_port]
    }
    set order [move_off_end $order [setting scan not_last]]
    set source [$in_port getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[dict get $chain in]_net"]
      $in_port connect $source
    }
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [net_of_output $inst QN]
    }

    # The RTL ties the scan output low; its tie cell goes once the chain takes the port.
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $source
    if {$old_net ne "NULL" && $old_net ne $source && [llength [$old_net getBTerms]] == 0} {
      set terms [$old_net getITerms]
      if {[llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $terms 0] getInst]
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    puts $report [format "%-14s %-14s %-10s %6d flops" [dict get $chain in] [dict get $chain out] $root [llength $order]]
  }
}
close $report
