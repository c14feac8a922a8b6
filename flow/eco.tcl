# SESSION
# A measure session times one corner alone from sign-off's extraction, since the port
# budgets' reference register is picked at each corner. The edit loads the slow and fast
# corners as the flow's stages do.
set step $::env(ECO_STEP)
if {$step eq "measure"} {
  set corner $::env(CORNER)
  foreach lib $::env(BLOCK_LIBS) {
    if {![string match *_$corner.lib $lib]} {
      error "partition view $lib is not of the $corner corner"
    }
  }
  source [file join [file dirname [info script]] setup.tcl]
  read_db $::env(ROUTED_DB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  source [file join [file dirname [info script]] corners.tcl]
  read_db $::env(ROUTED_DB)
  set ::clock_tree_built 1
  read_timing_setup
  set_propagated_clock [all_clocks]
  set_layers
}

set block [ord::get_db_block]
set settings_file [open $::env(ECO_SETTINGS)]
set eco [json::json2dict [read $settings_file]]
close $settings_file
proc eco {args} {
  return [dict get $::eco {*}$args]
}

proc fail {message} {
  puts "eco: $message"
  if {[info exists ::report]} {
    puts $::report "\nFAIL: $message"
    close $::report
  }
  error "eco: $message"
}

# Patterns take * and ? only, as SDC names do: brackets stand for themselves.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

proc fec_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[matches [$bterm getName] [eco ports fec_side]]} {
      lappend ports [$bterm getName]
    }
  }
  return [lsort -dictionary $ports]
}

proc read_table {file} {
  set rows {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lappend rows [split $line "\t"]
  }
  close $channel
  return $rows
}

# MEASURES FROM SIGN-OFF'S EXTRACTION
if {$step eq "measure"} {
  set tag $::env(MEASURE_TAG)

  # Clock arrival of each register and partition clock pin, rising edge, early and late.
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set text [with_output_to_variable report_text {report_arrival $pin}]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report_text] {
      dict set arrivals "[get_full_name $pin] $clock" [list $early $late]
    }
  }
  set channel [open $work_dir/${tag}_arrivals.tsv w]
  puts $channel "pin\tclock\tearly_ps\tlate_ps"
  dict for {key times} $arrivals {
    puts $channel [join [concat $key $times] "\t"]
  }
  close $channel

  # Reference register of the port budgets, as the SDC picked it at this corner.
  write_sdc $work_dir/${tag}.sdc
  set references {}
  set sdc [open $work_dir/${tag}.sdc]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {set_(?:input|output)_delay .*-reference_pin \[get_pins (\{[^\}]+\}|\S+)\]} $line -> pin]} {
      lappend references [string trim $pin "{}"]
    }
  }
  close $sdc
  set references [lsort -unique $references]

  # Worst setup and hold path of each FEC-side port, with the delay of every cell on it.
  proc port_path {port delay} {
    set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      return [list - "" ""]
    }
    set cells {}
    set last_inst ""
    set last_arrival 0
    foreach point [get_property $worst points] {
      set name [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      set slash [string last / $name]
      set inst [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
      if {$inst ne "" && $inst eq $last_inst} {
        lappend cells "$inst:[format %.3f [expr {$arrival - $last_arrival}]]"
      }
      set last_inst $inst
      set last_arrival $arrival
    }
    return [list [format %.3f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]] [join $cells ,]]
  }
  set channel [open $work_dir/${tag}_ports.tsv w]
  puts $channel "port\tdirection\tsetup_ps\thold_ps\tsetup_end\thold_end\tsetup_cells\thold_cells"
  foreach port [fec_ports] {
    lassign [port_path $port max] setup setup_end setup_cells
    lassign [port_path $port min] hold hold_end hold_cells
    puts $channel [join [list $port [get_property [get_ports $port] direction] $setup $hold $setup_end $hold_end $setup_cells $hold_cells] "\t"]
  }
  close $channel

  set report [open $work_dir/${tag}.rpt w]
  puts $report "measure $tag at the $corner corner, [dict size $arrivals] clock pins"
  puts $report "port budget reference: $references"

  # CHECKS AGAINST THE BASE
  # The clock network is frozen, so every clock arrival must stay within the tolerance of
  # the base's at this corner, and the budgets' reference register with it.
  if {[info exists ::env(BEFORE)]} {
    set tolerance [eco clock arrival_tolerance_ps]
    set before [dict create]
    foreach row [read_table $::env(BEFORE)_arrivals.tsv] {
      lassign $row pin clock early late
      dict set before "$pin $clock" [list $early $late]
    }
    set faults {}
    set worst 0.0
    set worst_pin ""
    dict for {key times} $before {
      if {![dict exists $arrivals $key]} {
        lappend faults "clock pin $key has no arrival"
        continue
      }
      foreach was $times now [dict get $arrivals $key] {
        set shift [expr {abs($now - $was)}]
        if {$shift > $worst} {
          set worst $shift
          set worst_pin $key
        }
      }
    }
    foreach key [dict keys $arrivals] {
      if {![dict exists $before $key]} {
        lappend faults "clock pin $key is new"
      }
    }
    puts $report [format "largest clock arrival shift %.3f ps (%s), tolerance %.3f ps" $worst $worst_pin $tolerance]
    if {$worst > $tolerance} {
      lappend faults [format "clock arrival at %s moved by %.3f ps, over %.3f ps" $worst_pin $worst $tolerance]
    }
    # The reference is the register nearest the mean arrival, so a shift of a tenth of a
    # picosecond can hand it to another register of the same latency. Its latency is
    # compared, clock by clock.
    proc reference_latencies {references arrivals} {
      set latencies [dict create]
      foreach pin $references {
        dict for {key times} $arrivals {
          lassign $key name clock
          if {$name eq $pin} {
            dict set latencies $clock [list $pin [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
          }
        }
      }
      return $latencies
    }
    set channel [open $::env(BEFORE).rpt]
    regexp {port budget reference: ([^\n]*)} [read $channel] -> references_before
    close $channel
    set latencies_before [reference_latencies $references_before $before]
    set latencies_after [reference_latencies $references $arrivals]
    dict for {clock reference} $latencies_before {
      lassign $reference pin_before latency_before
      if {![dict exists $latencies_after $clock]} {
        lappend faults "no port budget reference on $clock"
        continue
      }
      lassign [dict get $latencies_after $clock] pin_after latency_after
      puts $report [format "port budget reference of %s: %s at %.3f ps before, %s at %.3f ps after" \
        $clock $pin_before $latency_before $pin_after $latency_after]
      if {abs($latency_after - $latency_before) > $tolerance} {
        lappend faults [format "the port budget reference of %s moved by %.3f ps" $clock [expr {$latency_after - $latency_before}]]
      }
    }

    # Inputs that lost hold buffers keep the hold margin at the fast corner. The hold of
    # other ports moves with the wires round them, and each loss over the tolerance is listed.
    if {[info exists ::env(REMOVED)] && $corner eq "fast"} {
      set slacks [dict create]
      foreach row [read_table $work_dir/${tag}_ports.tsv] {
        dict set slacks [lindex $row 0] [lindex $row 3]
      }
      set margin [eco hold_buffers hold_margin_ps]
      set edited [dict create]
      foreach row [read_table $::env(REMOVED)] {
        set port [lindex $row 0]
        dict set edited $port 1
        set hold [dict get $slacks $port]
        puts $report [format "  %-16s hold %8s ps after removing %s" $port $hold [lindex $row 1]]
        if {$hold eq "-" || $hold < $margin} {
          lappend faults "$port hold $hold ps at the fast corner, under $margin ps"
        }
      }
      foreach row [read_table $::env(BEFORE)_ports.tsv] {
        lassign $row port direction setup hold
        set now [dict get $slacks $port]
        if {[dict exists $edited $port] || [matches $port [eco pins ports]]} {
          continue
        }
        if {$hold ne "-" && $now ne "-" && $now < $hold - $tolerance} {
          puts $report [format "  %-16s hold %8.3f ps, %+.3f ps against the base, no cell of its own changed" $port $now [expr {$now - $hold}]]
        }
      }
    }
    if {[llength $faults] > 0} {
      fail "[llength $faults] faults against the base: [join [lrange $faults 0 9] {; }]"
    }
    puts $report "clock arrivals and reference latencies match the base"
  }
  close $report
  exit
}

# EDIT ON THE ROUTED DATABASE
set report [open $work_dir/eco.rpt w]
puts $report "FEC revision ECO on [file tail $::env(ROUTED_DB)]"

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [get_property [get_cells [$inst getName]] is_sequential]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# CLOCK NETWORK RECORD
# Every net marked as clock, and every net that reaches a register's clock pin, with its
# driving cell (master, place, orientation), its sinks and a summary of its wire.
proc clock_nets {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  foreach pin [all_registers -clock_pins] {
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc clock_record {} {
  set cells [dict create]
  set sinks [dict create]
  set wires [dict create]
  dict for {name net} [clock_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [location $inst] [$inst getOrient]]
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port [$bterm getName]"
    }
    dict set sinks $name [lsort $loads]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires $name {0 0 0}
    } else {
      set words {}
      for {set i 0} {$i < [$wire count]} {incr i} {
        lappend words [$wire getOpcode $i] [$wire getData $i]
      }
      dict set wires $name [list [$wire getLength] [$wire count] [zlib crc32 [join $words ,]]]
    }
  }
  return [list $cells $sinks $wires]
}

lassign [clock_record] clock_cells clock_sinks clock_wires
set clock_names [dict create]
dict for {name value} $clock_cells {
  dict set clock_names $name 1
}
dict for {name net} [clock_nets] {
  dict set clock_names $name 1
}
puts $report "clock network: [dict size $clock_cells] cells, [dict size $clock_sinks] nets"

proc refuse_clock {names what} {
  foreach name $names {
    if {[dict exists $::clock_names $name]} {
      fail "clock cell or net $name named among the $what"
    }
  }
}

# INSTANCE RECORD
# Standard cells of the base, the basis of the 2% limit: taps, fill and partitions aside.
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [is_physical $inst]} {
    continue
  }
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [location $inst] [$inst getOrient]]
}
set basis [dict size $base_cells]
set limit [expr {int(floor([eco count share] * $basis))}]
puts $report "standard cells of the base: $basis, limit of cells added and moved: $limit ([eco count share] of them)"

# PLANTED FAULTS
# Only the self-test's settings carry these: a clock cell named among the cells to move, a
# clock cell changed after routing, or a pin of a port that stays moved by one track.
set faults [expr {[dict exists $eco fault] ? [eco fault] : {}}]
proc clock_cell_of {port} {
  set net [[$::block findBTerm $port] getNet]
  set inst [[$net getFirstOutput] getInst]
  while {![is_register $inst]} {
    set inst [[[[signal_input $inst] getNet] getFirstOutput] getInst]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $::clock_names [$net getName]]} {
      return [[$net getFirstOutput] getInst]
    }
  }
  fail "no clock cell found for $port"
}

# RUNS OF THE MOVED PORTS
# Each output that moves is traced from its port back to its register through buffers and
# one inverter. The run is rebuilt from the first cell after the register's QN: the
# inverter stands next to the register, the last buffer moves onto the run towards the
# new pin, repeaters are added where the run is long, and the buffers between them go.
# A buffer ahead of the inverter that also drives a scan input or another path keeps that
# branch and leaves the run.
proc trace_run {port} {
  set net [[$::block findBTerm $port] getNet]
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "$port: net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list $inst [lreverse $chain]]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      fail "$port: [$inst getName] ([[$inst getMaster] getName]) is neither buffer nor inverter"
    }
    lappend chain $inst
    set net [[signal_input $inst] getNet]
  }
}

set pin_layer [[ord::get_db_tech] findLayer [eco pins layer]]
set die [$block getDieArea]
set moving_ports {}
foreach bterm [$block getBTerms] {
  if {[matches [$bterm getName] [eco pins ports]]} {
    lappend moving_ports [$bterm getName]
  }
}
set moving_ports [lsort -dictionary $moving_ports]
if {[llength $moving_ports] == 0} {
  fail "no port matches [eco pins ports]"
}

# PIN PLAN
# The ports take their name order from the east end of their stretch of the north edge,
# at an even pitch on the layer's tracks, as flow/pins.tcl counts the stretch. A pin in
# line with a supply strap, or closer to its edge than the clearance, goes to the nearest
# clear track, keeping the order and a free track to each neighbour.
set tracks [$block findTrackGrid $pin_layer]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set corner_space [eco pins corner]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
set start [expr {$die_left + $corner_space + [eco pins from] * ($die_right - $die_left - 2 * $corner_space)}]
set stop [expr {$die_left + $corner_space + [eco pins to] * ($die_right - $die_left - 2 * $corner_space)}]
set pitch [eco pins pitch]
if {[eco pins edge] ne "top" || [eco pins order] ni {east_to_west west_to_east}} {
  fail "pins: only the top edge, east_to_west or west_to_east"
}
if {$pitch * ([llength $moving_ports] - 0.5) > $stop - $start} {
  fail "pins: [llength $moving_ports] at $pitch um do not fit in [expr {$stop - $start}] um"
}
puts $report [format "pins: %d ports on %s of the north edge, stretch x %.3f to %.3f um, pitch %.4f um, name order %s" \
  [llength $moving_ports] [eco pins layer] $start $stop $pitch [eco pins order]]

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [dbu [eco pins strap_clearance]]
proc clear_of_straps {x} {
  foreach strap $::straps {
    lassign $strap low high
    if {$x > $low - $::clearance && $x < $high + $::clearance} {
      return 0
    }
  }
  return 1
}

set pin_tracks {}
set shifted 0
set previous ""
foreach name $moving_ports index [lsearch -all $moving_ports *] {
  if {[eco pins order] eq "east_to_west"} {
    set x [dbu [expr {$stop - ($index + 0.5) * $pitch}]]
  } else {
    set x [dbu [expr {$start + ($index + 0.5) * $pitch}]]
  }
  set track [expr {round(double($x - $track_origin) / $track_step)}]
  set chosen ""
  for {set shift 0} {$shift <= [eco pins max_shift_tracks]} {incr shift} {
    foreach candidate [lsort -unique [list [expr {$track - $shift}] [expr {$track + $shift}]]] {
      if {$chosen ne "" || ![clear_of_straps [expr {$track_origin + $candidate * $track_step}]]} {
        continue
      }
      if {$previous ne "" && abs($candidate - $previous) < 2} {
        continue
      }
      if {$previous ne "" && ($candidate < $previous) != ([eco pins order] eq "east_to_west")} {
        continue
      }
      set chosen $candidate
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    fail "$name: no clear track within [eco pins max_shift_tracks] tracks of [um $x] um"
  }
  if {$chosen != $track} {
    incr shifted
    puts $report [format "  %-14s track %d, %+d tracks off the even pitch, clear of a strap" $name $chosen [expr {$chosen - $track}]]
  }
  dict set pin_tracks $name $chosen
  set previous $chosen
}
puts $report "  $shifted pins moved off the even pitch to clear the straps"

# PLAN OF THE RUNS
set reach [eco runs inverter_reach]
set runs [dict create]
set plan_moved {}
set plan_added 0
set plan_removed {}
foreach port $moving_ports {
  lassign [trace_run $port] register chain
  set inverters {}
  foreach inst $chain {
    if {[string match INV* [[$inst getMaster] getName]]} {
      lappend inverters $inst
    }
  }
  if {[llength $inverters] != 1} {
    fail "$port: [llength $inverters] inverters between register and port"
  }
  set inverter [lindex $inverters 0]
  set at [lsearch $chain $inverter]
  set ahead [lrange $chain 0 [expr {$at - 1}]]
  set behind [lrange $chain [expr {$at + 1}] end]
  set kept {}
  set dropped {}
  set dropping 1
  foreach buffer [lreverse $ahead] {
    if {$dropping && [llength [loads [[signal_output $buffer] getNet]]] == 1} {
      lappend dropped $buffer
    } else {
      set dropping 0
      lappend kept $buffer
    }
  }
  set last [lindex $behind end]
  foreach buffer [lrange $behind 0 end-1] {
    if {[llength [loads [[signal_output $buffer] getNet]]] != 1} {
      fail "$port: [$buffer getName] behind the inverter drives more than the run"
    }
    lappend dropped $buffer
  }
  set register_at [centre $register]
  set inverter_at [centre $inverter]
  set away [expr {abs([lindex $inverter_at 0] - [lindex $register_at 0]) + abs([lindex $inverter_at 1] - [lindex $register_at 1])}]
  set move_inverter [expr {$away > $reach}]
  set pin_x [um [expr {$track_origin + [dict get $pin_tracks $port] * $track_step}]]
  set from [expr {$move_inverter ? $register_at : $inverter_at}]
  set length [expr {abs($pin_x - [lindex $from 0]) + abs($die_top - [lindex $from 1])}]
  set stages [expr {max(1, int(ceil(($length - [eco runs inverter_stage]) / [eco runs repeater_stage])))}]
  dict set runs $port [dict create register $register inverter $inverter kept $kept dropped $dropped last $last \
    move_inverter $move_inverter from $from pin [list $pin_x $die_top] length $length stages $stages]
  if {$last eq ""} {
    incr plan_added
  } else {
    lappend plan_moved [$last getName]
  }
  if {$move_inverter} {
    lappend plan_moved [$inverter getName]
  }
  incr plan_added [expr {$stages - 1}]
  foreach buffer $dropped {
    lappend plan_removed [$buffer getName]
  }
}

if {[dict exists $faults move_clock_cell_of]} {
  lappend plan_moved [[clock_cell_of [dict get $faults move_clock_cell_of]] getName]
}
refuse_clock $plan_moved "cells to move"
refuse_clock $plan_removed "cells to remove"

# HOLD BUFFERS ON THE A-PRIORI INPUTS
# Inputs whose setup slack at SS is under the margin lose hold buffers from their path,
# each removal costing its delay at FF from the hold slack, which must keep its own margin.
# Slacks and delays are sign-off's (measure step, one corner a session).
set hold_rules [eco hold_buffers]
set setup_rows [dict create]
foreach row [read_table $::env(MEASURE_SLOW)] {
  dict set setup_rows [lindex $row 0] $row
}
set hold_rows [dict create]
foreach row [read_table $::env(MEASURE_FAST)] {
  dict set hold_rows [lindex $row 0] $row
}
proc cell_delays {text} {
  set delays [dict create]
  foreach item [split $text ,] {
    if {[regexp {^(.*):([-0-9.]+)$} $item -> name delay]} {
      dict set delays $name $delay
    }
  }
  return $delays
}

set removals [dict create]
set channel [open $work_dir/removed.tsv w]
puts $channel "port\tbuffers\tsetup_before_ps\tsetup_planned_ps\thold_before_ps\thold_planned_ps"
foreach port [lsort -dictionary [dict keys $setup_rows]] {
  if {![matches $port [dict get $hold_rules ports]]} {
    continue
  }
  set setup [lindex [dict get $setup_rows $port] 2]
  set hold [lindex [dict get $hold_rows $port] 3]
  if {$setup eq "-" || $setup >= [dict get $hold_rules setup_margin_ps]} {
    continue
  }
  set slow [cell_delays [lindex [dict get $setup_rows $port] 6]]
  set fast [cell_delays [lindex [dict get $hold_rows $port] 7]]
  set candidates {}
  dict for {name delay} $slow {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp [dict get $hold_rules cells] $name] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $fast $name] || [llength [loads [[signal_output $inst] getNet]]] != 1} {
      continue
    }
    # The buffer that the port drives is left in. Without it the port's outside driver takes
    # its wire, and a third of its delay stays: apr_llr[74] on the base of d18fba5 gained
    # 41 ps where the buffer's 64 ps were counted.
    if {[llength [[[signal_input $inst] getNet] getBTerms]] > 0} {
      continue
    }
    lappend candidates [list $name $delay [dict get $fast $name]]
  }

  # A buffer much slower than the path's median drives a long wire, which the cell ahead of
  # it takes over when it goes, so only its own delay would come back. Such buffers are left
  # in (on the base of d18fba5, apr_llr[65] gained about 36 of the 52 ps counted for one).
  if {[llength $candidates] > 0} {
    set delays [lsort -real [lmap candidate $candidates {lindex $candidate 1}]]
    set median [lindex $delays [expr {[llength $delays] / 2}]]
    set candidates [lmap candidate $candidates {
      expr {[lindex $candidate 1] > [dict get $hold_rules long_wire_ratio] * $median ? [continue] : $candidate}
    }]
  }
  # A buffer at the end of a long wire is slow for its input slew, which the cell after it
  # takes on when it goes, so its removal counts only the quickest delay on the path (on the
  # base of 8ff304c, apr_llr[91] gained 18.4 of the 26.1 ps counted for a buffer fed over
  # 32 um, against about 21 ps for the others of its run).
  if {[llength $candidates] > 0} {
    set quickest [lindex [lsort -real [lmap candidate $candidates {lindex $candidate 1}]] 0]
    set candidates [lmap candidate $candidates {
      set inst [$block findInst [lindex $candidate 0]]
      set driver NULL
      foreach iterm [[[signal_input $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "NULL"} {
        lassign [centre $inst] x y
        lassign [centre $driver] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [dict get $hold_rules long_input_um]} {
          set candidate [lreplace $candidate 1 1 [expr {min([lindex $candidate 1], $quickest)}]]
        }
      }
      set candidate
    }]
  }
  set chosen {}
  set setup_now $setup
  set hold_now $hold
  while {$setup_now < [dict get $hold_rules setup_margin_ps]} {
    set need [expr {[dict get $hold_rules setup_margin_ps] - $setup_now}]
    set allowed {}
    foreach candidate $candidates {
      lassign $candidate name slow_delay fast_delay
      if {$name ni $chosen && $hold_now - $fast_delay >= [dict get $hold_rules hold_margin_ps] + [dict get $hold_rules hold_allowance_ps]} {
        lappend allowed $candidate
      }
    }
    if {[llength $allowed] == 0} {
      break
    }
    set allowed [lsort -real -index 1 $allowed]
    set pick [lindex $allowed end]
    foreach candidate $allowed {
      if {[lindex $candidate 1] >= $need} {
        set pick $candidate
        break
      }
    }
    lassign $pick name slow_delay fast_delay
    lappend chosen $name
    set setup_now [expr {$setup_now + $slow_delay}]
    set hold_now [expr {$hold_now - $fast_delay}]
  }
  if {[llength $chosen] > 0} {
    dict set removals $port $chosen
    puts $channel [join [list $port [join $chosen ,] $setup [format %.3f $setup_now] $hold [format %.3f $hold_now]] "\t"]
  }
  if {$setup_now < [dict get $hold_rules setup_margin_ps]} {
    puts $report [format "  %-16s setup %.2f ps planned, under the margin: hold %.2f ps leaves no buffer to take" $port $setup_now $hold_now]
  }
}
close $channel
set hold_removed {}
dict for {port names} $removals {
  lappend hold_removed {*}$names
}
refuse_clock $hold_removed "hold buffers to remove"
puts $report "hold buffers: [llength $hold_removed] to remove from [dict size $removals] inputs (removed.tsv)"

# COUNT AHEAD OF THE EDIT
set planned [expr {[llength [lsort -unique $plan_moved]] + $plan_added}]
puts $report "planned: [llength [lsort -unique $plan_moved]] cells moved, $plan_added added, [llength $plan_removed] run buffers and [llength $hold_removed] hold buffers removed"
if {$planned > $limit} {
  fail "$planned cells added and moved planned, over the limit of $limit"
}

# FILL AROUND THE EDIT
# Fill is taken out only where a cell lands or grows: in a window round each target and in
# the sites that a resized inverter takes. Everything else keeps its fill, and the gaps are
# filled again after placement. Rows are indexed once over the area of the runs.
set area [list [dbu $die_right] [dbu $die_top] 0 0]
proc widen {x y} {
  lassign $::area x0 y0 x1 y1
  set ::area [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
dict for {port run} $runs {
  widen [dbu [lindex [dict get $run from] 0]] [dbu [lindex [dict get $run from] 1]]
  widen [dbu [lindex [dict get $run pin] 0]] [dbu [lindex [dict get $run pin] 1]]
  foreach inst [list [dict get $run inverter] [dict get $run register]] {
    lassign [$inst getLocation] x y
    widen $x $y
  }
}
set window_x [dbu [eco fill window_x]]
set window_y [dbu [eco fill window_y]]
lassign $area x0 y0 x1 y1
set area [list [expr {$x0 - $window_x}] [expr {$y0 - $window_y}] [expr {$x1 + $window_x}] [expr {$y1 + $window_y}]]
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < [lindex $area 0] || [$box xMin] > [lindex $area 2] || [$box yMax] < [lindex $area 1] || [$box yMin] > [lindex $area 3]} {
    continue
  }
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [string match FILLER* [[$inst getMaster] getName]]]
}

set fill_removed [dict create]
proc cells_in {x0 y0 x1 y1} {
  set found {}
  dict for {row cells} $::row_cells {
    if {$row < $y0 || $row >= $y1} {
      continue
    }
    foreach cell $cells {
      lassign $cell low high name filler
      if {$high > $x0 && $low < $x1} {
        lappend found $cell
      }
    }
  }
  return $found
}
proc remove_fill {x0 y0 x1 y1} {
  foreach cell [cells_in $x0 $y0 $x1 $y1] {
    lassign $cell low high name filler
    if {!$filler || [dict exists $::fill_removed $name]} {
      continue
    }
    set inst [$::block findInst $name]
    dict set ::fill_removed $name [list [[$inst getMaster] getName] [location $inst]]
    odb::dbInst_destroy $inst
  }
}

# An inverter is resized where it stands when the sites that it gains hold only fill.
proc room_for {inst master} {
  if {[$inst getOrient] ni {R0 MX}} {
    return 0
  }
  set box [$inst getBBox]
  set high [expr {[$box xMin] + [[[ord::get_db] findMaster $master] getWidth]}]
  if {$high <= [$box xMax]} {
    return 1
  }
  foreach cell [cells_in [$box xMax] [$box yMin] $high [expr {[$box yMin] + 1}]] {
    if {![lindex $cell 3]} {
      return 0
    }
  }
  return 1
}

# EDITS
dict for {layer adjustment} [setting route layer_adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched [dict create]
proc touch_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
}

# Removing a buffer hands its loads to the net ahead of it.
proc drop_buffer {inst} {
  set input [[signal_input $inst] getNet]
  set output [[signal_output $inst] getNet]
  if {[llength [$output getBTerms]] > 0} {
    fail "[$inst getName] drives a port"
  }
  foreach iterm [loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  dict set ::touched [$input getName] 1
  dict unset ::touched [$output getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

foreach name $hold_removed {
  drop_buffer [$block findInst $name]
}

# Pins of the ports that stay are kept as they are.
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
set other_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $moving_ports} {
    dict set other_pins [$bterm getName] [pin_shapes $bterm]
  }
}

set targets [dict create]
set resized {}
set added {}
set moved {}
proc master_of {cell} {
  return ${cell}_ASAP7_75t_[eco runs vt]
}
set repeater [master_of [eco runs repeater]]
proc aim {inst x y} {
  dict set ::targets [$inst getName] [list $x $y]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set left [expr {[dbu $x] - $width / 2}]
  set bottom [expr {[dbu $y] - $height / 2}]
  remove_fill [expr {$left - $::window_x}] [expr {$bottom - $::window_y}] [expr {$left + $width + $::window_x}] [expr {$bottom + $height + $::window_y}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

dict for {port run} $runs {
  set register [dict get $run register]
  set inverter [dict get $run inverter]
  set last [dict get $run last]
  set qn [[signal_output $register] getNet]
  touch_cell $inverter
  foreach buffer [concat [dict get $run kept] [dict get $run dropped]] {
    touch_cell $buffer
  }

  # inverter on QN
  set inverter_input [signal_input $inverter]
  if {[$inverter_input getNet] ne $qn} {
    $inverter_input disconnect
    $inverter_input connect $qn
  }

  # port buffer behind the inverter, the buffers between them gone
  set run_net [[signal_output $inverter] getNet]
  if {$last eq ""} {
    insert_buffer -load_pins [get_ports $port] -buffer_cell $repeater -buffer_name eco_port_buffer -net_name eco_port_net
    set last [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
    lappend added [$last getName]
  } else {
    set last_input [signal_input $last]
    $last_input disconnect
    $last_input connect $run_net
    lappend moved [$last getName]
  }
  foreach buffer [dict get $run dropped] {
    set output [[signal_output $buffer] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }

  # sizes
  if {[[$last getMaster] getName] ne $repeater} {
    replace_cell [get_cells [$last getName]] [lindex [get_lib_cells */$repeater] 0]
  }
  set inverter_master ""
  foreach master [lmap cell [eco runs inverters] {master_of $cell}] {
    if {[dict get $run move_inverter] || [room_for $inverter $master]} {
      set inverter_master $master
      break
    }
  }
  if {$inverter_master ne "" && [[$inverter getMaster] getName] ne $inverter_master} {
    if {![dict get $run move_inverter]} {
      set box [$inverter getBBox]
      remove_fill [$box xMax] [$box yMin] [expr {[$box xMin] + [[[ord::get_db] findMaster $inverter_master] getWidth]}] [expr {[$box yMin] + 1}]
      lappend resized [$inverter getName]
    }
    replace_cell [get_cells [$inverter getName]] [lindex [get_lib_cells */$inverter_master] 0]
  }
  dict set runs $port inverter_master [[$inverter getMaster] getName]

  # places along the run: the inverter by its register, then one stage of up to
  # inverter_stage um, then equal stages to the pin
  lassign [dict get $run from] from_x from_y
  lassign [dict get $run pin] pin_x pin_y
  set length [dict get $run length]
  set stages [dict get $run stages]
  if {[dict get $run move_inverter]} {
    aim $inverter $from_x $from_y
    lappend moved [$inverter getName]
  }
  set first [expr {min([eco runs inverter_stage], $length / ($stages + 1.0))}]
  set points {}
  for {set j 0} {$j < $stages} {incr j} {
    set along [expr {$first + $j * ($length - $first) / double($stages)}]
    set t [expr {$along / $length}]
    lappend points [list [expr {$from_x + $t * ($pin_x - $from_x)}] [expr {$from_y + $t * ($pin_y - $from_y)}]]
  }
  aim $last {*}[lindex $points end]
  set driven $last
  set repeaters {}
  foreach point [lreverse [lrange $points 0 end-1]] {
    insert_buffer -load_pins [get_pins [$driven getName]/A] -buffer_cell $repeater -buffer_name eco_repeater -net_name eco_run
    set new [[[[signal_input $driven] getNet] getFirstOutput] getInst]
    aim $new {*}$point
    lappend added [$new getName]
    set repeaters [linsert $repeaters 0 $new]
    touch_cell $new
    set driven $new
  }
  touch_cell $last
  touch_cell $inverter
  dict set runs $port cells [concat [list $inverter] $repeaters [list $last]]
}

# PINS
foreach port $moving_ports {
  set x [expr {$track_origin + [dict get $pin_tracks $port] * $track_step}]
  place_pin -pin_name $port -layer [eco pins layer] -location [list [um $x] $die_top] -force_to_die_boundary
  set shapes [pin_shapes [$block findBTerm $port]]
  if {[llength $shapes] != 1} {
    fail "$port: [llength $shapes] pin shapes after placement"
  }
  lassign [lindex $shapes 0] layer px0 py0 px1 py1
  if {$layer ne [eco pins layer] || ($px0 + $px1) / 2 != $x || $py1 != [$die yMax]} {
    fail "$port: pin at $layer [um $px0] [um $py0] [um $px1] [um $py1], not on track x [um $x] at the north edge"
  }
  if {![clear_of_straps [expr {($px0 + $px1) / 2}]]} {
    fail "$port: pin within [eco pins strap_clearance] um of a strap"
  }
  dict set touched [[[$block findBTerm $port] getNet] getName] 1
}
if {[dict exists $faults shift_pin]} {
  set name [dict get $faults shift_pin]
  lassign [lindex [pin_shapes [$block findBTerm $name]] 0] layer bx0 by0 bx1 by1
  set step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternY 0] 2]
  place_pin -pin_name $name -layer $layer -location [list [um [expr {($bx0 + $bx1) / 2}]] [um [expr {($by0 + $by1) / 2 + $step}]]] \
    -force_to_die_boundary
}
dict for {name shapes} $other_pins {
  if {[pin_shapes [$block findBTerm $name]] ne $shapes} {
    fail "pin of $name changed"
  }
}
puts $report "pins: [llength $moving_ports] placed, [dict size $other_pins] others unchanged"

# PLACEMENT
# Only the moved and added cells are placed. Every other cell, fill included, is locked,
# and the resized inverters keep their places.
set free [dict create]
foreach name [concat $moved $added] {
  dict set free $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set worst_displacement 0.0
set far {}
dict for {name target} $targets {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set displacement [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
  set worst_displacement [expr {max($worst_displacement, $displacement)}]
  if {$displacement > [eco runs max_displacement]} {
    lappend far [format "%s %.2f um from its target (%.2f %.2f) at (%.2f %.2f)" $name $displacement {*}$target $x $y]
  }
}
if {[llength $far] > 0} {
  fail "[llength $far] cells placed over [eco runs max_displacement] um from their targets: [join $far {; }]"
}
puts $report [format "placement: %d cells placed, at most %.2f um from their targets" [dict size $targets] $worst_displacement]

# COUNT
# Cells added and moved against the limit, from the base's record: a cell counts as moved
# when its place or orientation changed, and as resized when only its master did.
proc count_changes {} {
  set counts [dict create added {} moved {} resized {} removed {}]
  set present [dict create]
  foreach inst [$::block getInsts] {
    if {[is_macro $inst] || [is_physical $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::base_cells $name]} {
      dict lappend counts added $name
      continue
    }
    lassign [dict get $::base_cells $name] master place orient
    if {$place ne [location $inst] || $orient ne [$inst getOrient]} {
      dict lappend counts moved $name
    } elseif {$master ne [[$inst getMaster] getName]} {
      dict lappend counts resized $name
    }
  }
  dict for {name record} $::base_cells {
    if {![dict exists $present $name]} {
      dict lappend counts removed $name
    }
  }
  return $counts
}
set counts [count_changes]
set changed [expr {[llength [dict get $counts added]] + [llength [dict get $counts moved]]}]
puts $report [format "cells: %d added, %d moved (%d of %d, %.2f%%, limit %d), %d resized, %d removed" \
  [llength [dict get $counts added]] [llength [dict get $counts moved]] $changed $basis \
  [expr {100.0 * $changed / $basis}] $limit [llength [dict get $counts resized]] [llength [dict get $counts removed]]]
if {$changed > $limit} {
  fail "$changed cells added and moved, over the limit of $limit"
}
refuse_clock [concat [dict get $counts moved] [dict get $counts resized] [dict get $counts removed]] "changed cells"

# ROUTING
# The clock nets and cells are dont_touch for the rest of the stage. The run nets keep to
# the upper layers, as the spine does, and every net whose pins changed or moved is routed
# again.
set untouchable {}
foreach name [dict keys $clock_cells] {
  lappend untouchable [$block findInst $name]
}
foreach name [dict keys $clock_sinks] {
  lappend untouchable [$block findNet $name]
}
set untouchable [lmap object $untouchable {expr {[$object isDoNotTouch] ? [continue] : $object}}]
foreach object $untouchable {
  $object setDoNotTouch 1
}
set run_nets {}
dict for {port run} $runs {
  foreach inst [dict get $run cells] {
    lappend run_nets [get_nets -of_objects [get_pins [$inst getName]/Y]]
  }
}
set_net_routing -layers [eco runs layers] $run_nets
foreach name [concat $moved $added $resized] {
  touch_cell [$block findInst $name]
}
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[dict exists $clock_sinks $name]} {
    fail "clock net $name among the nets to route again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "routing: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $work_dir/drc.rpt -verbose 1

if {[dict exists $faults clock_after_route]} {
  set cell [clock_cell_of [dict get $faults clock_after_route]]
  set master [[$cell getMaster] getName]
  regsub {x(\d+)f?_} $master {x16f_} other
  if {$other eq $master} {
    regsub {x(\d+)f?_} $master {x12f_} other
  }
  $cell setDoNotTouch 0
  $cell swapMaster [[ord::get_db] findMaster $other]
}

# CLOCK CHECK
# Cells and sinks of the clock network must be those of the base. The router may move
# clock wires to make way, so wires are reported here, and the clock is judged by the
# arrival at every register in the measure step after the stage.
lassign [clock_record] cells_after sinks_after wires_after
set clock_faults {}
dict for {name record} $clock_cells {
  if {![dict exists $cells_after $name]} {
    lappend clock_faults "clock cell $name is gone"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend clock_faults "clock cell $name changed from {$record} to {[dict get $cells_after $name]}"
  }
}
foreach name [dict keys $cells_after] {
  if {![dict exists $clock_cells $name]} {
    lappend clock_faults "clock cell $name is new"
  }
}
dict for {name sinks} $clock_sinks {
  if {![dict exists $sinks_after $name] || [dict get $sinks_after $name] ne $sinks} {
    lappend clock_faults "sinks of clock net $name changed"
  }
}
if {[llength $clock_faults] > 0} {
  fail "clock network changed: [join [lrange $clock_faults 0 9] {; }]"
}
set wire_changes {}
dict for {name wire} $clock_wires {
  if {[dict get $wires_after $name] ne $wire} {
    lappend wire_changes [format "%s (length %d to %d nm, %d to %d wire words)" $name \
      [lindex $wire 0] [lindex [dict get $wires_after $name] 0] [lindex $wire 1] [lindex [dict get $wires_after $name] 1]]
  }
}
foreach object $untouchable {
  $object setDoNotTouch 0
}
puts $report "clock network: cells and sinks unchanged, [llength $wire_changes] of [dict size $clock_wires] clock wires moved by the router"
foreach change $wire_changes {
  puts $report "  $change"
}

# FILL
set fill_before [dict size $fill_removed]
filler_placement [setting route fill_cells]
global_connect
check_placement
set restored 0
dict for {name record} $fill_removed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] [location $inst]] eq $record} {
    incr restored
  }
}
set fill_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill_count
  }
}
puts $report "fill: $fill_before fillers taken out round the edit, $restored of them back as they were, $fill_count in all"

# CHECKS
detailed_route -check_only -output_drc $work_dir/final_drc.rpt
set markers [expr {[file size $work_dir/final_drc.rpt] > 0}]
set wiring_faults [check_wiring]
if {$markers || $wiring_faults > 0} {
  fail "routing check: markers in final_drc.rpt, $wiring_faults wiring faults"
}
set counts [count_changes]
set changed [expr {[llength [dict get $counts added]] + [llength [dict get $counts moved]]}]
if {$changed > $limit} {
  fail "$changed cells added and moved after routing, over the limit of $limit"
}
set channel [open $work_dir/cells.tsv w]
puts $channel "change\tcell\tmaster"
foreach kind {added moved resized removed} {
  foreach name [lsort -dictionary [dict get $counts $kind]] {
    set inst [$block findInst $name]
    puts $channel "$kind\t$name\t[expr {$inst eq "NULL" ? [lindex [dict get $base_cells $name] 0] : [[$inst getMaster] getName]}]"
  }
}
close $channel

# RUNS AS BUILT
puts $report "\nruns (um)"
puts $report [format "  %-14s %-8s %8s %8s %6s  %s" port pin_x length inverter stages cells]
dict for {port run} $runs {
  puts $report [format "  %-14s %8.3f %8.1f %-8s %6d  %s" $port [lindex [dict get $run pin] 0] [dict get $run length] \
    [regsub {_ASAP7_75t} [dict get $run inverter_master] {}] [dict get $run stages] \
    [join [lmap inst [dict get $run cells] {format "%s@%.1f,%.1f" [$inst getName] {*}[centre $inst]}] " "]]
}

# RESULTS
write_db $work_dir/final.odb
write_def $work_dir/final.def
write_verilog $work_dir/final.v
write_verilog -include_pwr_gnd $work_dir/final_pg.v

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work_dir/final.spef
report_stage eco $work_dir/final.rpt
close $report
