source [file join [file dirname [info script]] corners.tcl]

read_db $::env(PLACED)
read_timing_setup
set_layers

# Clock wires are routed on the upper layers, so their estimate takes M5 and not the
# platform's mean, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# FENCES
# The regions guide placement only. Left in, they kept the tree's buffers out of the
# north-east strip, so that its leaves drove 50 um of wire into it (102.6 ps of slew at
# TT, limit 60), and took in hold buffers that belong to none of them. They are dropped
# before the tree; the cells stay where placement put them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the registers. Their clock pins are taken off the net here and put back on the register
# tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match -nocase *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# At the top the clock port drives a designed trunk, and the tree builder builds only
# the trees under its register taps and the other clocks (clock_trunk.tcl).
if {[dict exists $settings cts trunk]} {
  source [file join $flow_dir clock_trunk.tcl]
  set tree_nets [lmap net $group_nets {$net getName}]
  foreach port [trunk other_clocks] {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
  }
  # Leaf clusters along the north-east strip reached 110 ps of slew at TT (limit 60), so
  # the slew at the registers is bounded.
  clock_tree_synthesis -clk_nets $tree_nets -root_buf [setting cts root_buffer] \
    -buf_list [setting cts buffers] -max_skew [setting cts max_skew] \
    -max_sink_slew [setting cts max_sink_slew]
  balance_trunk
  close $report
} else {
  clock_tree_synthesis -root_buf [setting cts root_buffer] -buf_list [setting cts buffers] \
    -max_skew [setting cts max_skew]
}

# SRAMS ON THE REGISTER TREE
proc is_flop_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] \
    && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      if {[is_flop_clock $iterm]} {
        set drives_flops 1
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each SRAM gets a buffer of its own beside the leaf buffer nearest to its clock pin, fed
# from the same net, so that it is clocked with the registers around it and the leaf
# keeps its slew. A register file's second clock pin shares its first pin's buffer.
set sram_nets [dict create]
set sram_report [open $work_dir/sram_clocks.rpt w]
foreach pin $sram_pins {
  lassign $pin iterm root
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $sram_nets [$inst getName]]} {
    $iterm connect [dict get $sram_nets [$inst getName]]
    puts $sram_report "$pin_name [[$iterm getNet] getName]"
    continue
  }

  set pin_box [$iterm getBBox]
  set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set feed $root
  set best_distance 0
  foreach leaf [register_leaves $root] {
    set driver [leaf_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$feed eq $root || $distance < $best_distance} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set feed [$input getNet]
        }
      }
      set best_distance $distance
    }
  }

  $iterm connect $feed
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell [setting cts sram_buffer] \
    -location [list [um $sram_x] [um $sram_y]] -buffer_name sram_clock_buffer -net_name sram_clock_net
  dict set sram_nets [$inst getName] [$iterm getNet]
  puts $sram_report "$pin_name [[$iterm getNet] getName] fed from [$feed getName], leaf [format %.1f [um $best_distance]] um away"
}
close $sram_report

# GATED BRANCHES
# The tree builder can leave a gated clock without a buffer, and sign-off wants every
# register behind a tree cell and each clock pin's slew within its limit. Such a net gets one
# buffer for each run of at most gated_fanout registers, taken in order along the longer
# side of their box, each buffer at the centre of its run. At the top the ring node's gate
# drives 58 registers in a column 80 um tall; one BUFx12f for all of them gave 62.6 ps of
# clock-pin slew at TT, over the 60 ps limit.
set gated_fanout 20
proc escaped_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [string map {[ \\[ ] \\]} $name]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[is_flop_clock $iterm]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set along [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > \
    [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
  set sinks [lsort -integer -index $along $sinks]
  set runs [expr {([llength $sinks] + $gated_fanout - 1) / $gated_fanout}]
  set size [expr {([llength $sinks] + $runs - 1) / $runs}]
  puts "gated net [$net getName] drives [llength $sinks] registers directly, $runs buffers"
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set run [lrange $sinks $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $run {
      lassign $sink x y iterm
      lappend pins [get_pins [escaped_pin $iterm]]
      incr sum_x $x
      incr sum_y $y
    }
    if {[llength $pins] != [llength $run]} {
      error "gated net [$net getName]: [llength $run] registers but [llength $pins] pins found"
    }
    insert_buffer -load_pins $pins -buffer_cell [lindex [setting cts buffers] 0] \
      -location [list [um [expr {$sum_x / [llength $run]}]] [um [expr {$sum_y / [llength $run]}]]] \
      -buffer_name gated_clock_buffer -net_name gated_clock_net
  }
}

# TIMING WITH THE TREE
# Port budgets follow the tree's latency once the SDC sees it built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage tree $work_dir/tree.rpt
report_clock_skew >> $work_dir/tree.rpt
report_clock_skew -hold >> $work_dir/tree.rpt

# REPAIR
repair_timing -setup -setup_margin [setting cts setup_margin]
repair_timing -hold -hold_margin [setting cts hold_margin]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage cts $work_dir/cts.rpt
report_clock_skew >> $work_dir/cts.rpt
report_clock_skew -hold >> $work_dir/cts.rpt
report_checks -path_delay max -group_path_count 5 -format full > $work_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full >> $work_dir/timing.rpt
report_net -connections [get_nets -of_objects [get_ports scan_en]] > $work_dir/scan_en.rpt

# SHIFT MODE HOLD
# The functional constraints hold scan_en at 0, so the enable's own paths to the scan
# pins are timed only in the shift mode, where the top missed hold by 2.2 ps at FF
# (scan_en to the ring reset synchronizer). Those paths are repaired here under the shift
# constraints. Reading them drops the functional ones, so this comes after the stage's
# reports (which are functional) and the routing stage starts again from the functional
# constraints; shift_hold.rpt holds the pass's own figures.
if {[dict exists $settings cts shift_hold_margin]} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  estimate_parasitics -placement
  report_worst_slack -min > $work_dir/shift_hold.rpt
  repair_timing -hold -hold_margin [setting cts shift_hold_margin]
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_worst_slack -min >> $work_dir/shift_hold.rpt
  report_checks -path_delay min -group_path_count 3 -format full >> $work_dir/shift_hold.rpt
}

write_db $work_dir/cts.odb
