set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set report  $::env(FLAT_REPORT)
set wires   $::env(FLAT_WIRES)
set clocks  $::env(FLAT_CLOCKS)

set_thread_count $::env(THREADS)

# LIBRARIES
# The partitions' abstracts are not read, so each partition is linked from its netlist.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# INSTANCE NAMES
# read_spef -path finds no instance whose name holds brackets (g_engine[0].u_engine), so
# such instances are renamed in run-time copies of the top's netlist and SPEF.
set work_dir [file dirname $report]
set top_netlist [lindex $::env(FLAT_NETLISTS) 0]
set top_spef ""
set renames {}
set spefs {}
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "-"} {
    set top_spef $spef
    continue
  }
  set plain [regsub -all {[^A-Za-z0-9_/]+} $path _]
  if {$plain ne $path} {
    dict set renames $path $plain
  }
  lappend spefs $plain $spef
}

# Each pattern must match in the source, or the copy would keep the old name unseen.
proc renamed_copy {source target substitutions} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  foreach {pattern plain name} $substitutions {
    if {![regsub -all -- $pattern $text $plain text]} {
      error "$source names no $name"
    }
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
  return $target
}

# The netlist escapes the whole name, SPEF each special character, some writers all but the dot.
set netlist_substitutions {}
set spef_substitutions {}
dict for {path plain} $renames {
  set escaped [regsub -all {[^A-Za-z0-9_]} $path {\\&}]
  lappend netlist_substitutions "\\\\$escaped " "$plain " $path
  lappend spef_substitutions [regsub -all {\\([^A-Za-z0-9_])} $escaped {(?:\\\\)?\\\1}] $plain $path
}
if {[dict size $renames]} {
  set top_netlist [renamed_copy $top_netlist $work_dir/top_netlist.v $netlist_substitutions]
  if {$top_spef ne ""} {
    set top_spef [renamed_copy $top_spef $work_dir/top.spef $spef_substitutions]
  }
}

# NETLISTS
read_verilog $top_netlist
foreach netlist [lrange $::env(FLAT_NETLISTS) 1 end] {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# PARASITICS
if {$top_spef eq ""} {
  error "no SPEF for the top"
}
# A SPEF written from another netlist, such as an older layout of the same level, names
# nets, pins or nodes that this netlist lacks while most of its nets still match, so each
# such warning is kept and fails the run.
set spef_mismatches {}
proc read_checked_spef {args} {
  with_output_to_variable messages {
    read_spef {*}$args
  }
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[regexp {STA-(1647|1650|1654)\]} $line]} {
      lappend ::spef_mismatches $line
    }
  }
}
read_checked_spef $top_spef
foreach {path spef} $spefs {
  read_checked_spef -path $path $spef
}

# A SPEF of another netlist leaves most nets bare and would time them as wireless, so more
# than 2% of nets without parasitics fails the run. Ties and unloaded outputs make up the rest.
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation count"
}
set net_count [llength [get_nets -hierarchical *]]

# CONSTRAINTS
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The SRAMs have a typical view only, so they carry twice the derate, as in the partitions'
# own constraints. The top's constraints do not name them.
set typical_only [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# REGISTER GROUPS
# FLAT_ENGINES pairs each engine instance with the prefix of its spine bank at the top.
set feeder_prefix "$::env(FLAT_FEEDER)/"
set engine_paths {}
set bank_prefixes {}
foreach {path bank} $::env(FLAT_ENGINES) {
  if {[dict exists $renames $path]} {
    set path [dict get $renames $path]
  }
  lappend engine_paths $path
  dict set bank_prefixes $path $bank
}
set groups [dict create feeder {} top {}]
set bank_regs [dict create]
foreach path $engine_paths {
  dict set groups $path {}
  dict set bank_regs $path {}
}
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  set level top
  if {[string first $feeder_prefix $name] == 0} {
    set level feeder
  }
  dict for {path bank} $bank_prefixes {
    if {[string first "$path/" $name] == 0} {
      set level $path
    } elseif {[string first $bank $name] == 0} {
      dict lappend bank_regs $path $register
    }
  }
  dict lappend groups $level $register
}

set problems {}
if {[llength $spef_mismatches]} {
  lappend problems "[llength $spef_mismatches] SPEF warnings name nets, pins or nodes that the netlist lacks, first: [lindex $spef_mismatches 0]"
}
if {$unannotated > 0.02 * $net_count} {
  lappend problems "$unannotated of $net_count nets have no parasitics"
}
dict for {level registers} $groups {
  if {![llength $registers]} {
    lappend problems "no registers in $level: a partition is not linked from its netlist"
  }
}
dict for {path registers} $bank_regs {
  if {![llength $registers]} {
    lappend problems "no spine bank registers for $path"
  }
}

set out [open $report w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "wires $wires"
puts $out "clocks $clocks"
puts $out "unannotated $unannotated of $net_count nets"
puts $out "spef mismatches [llength $spef_mismatches]"
dict for {level registers} $groups {
  puts $out "registers $level [llength $registers]"
}
dict for {path registers} $bank_regs {
  puts $out "registers bank:$path [llength $registers]"
}

# WORST SLACK
foreach {side name} {max setup min hold} {
  set slack [worst_slack -$side]
  puts $out "worst $name [format %.2f $slack]"
  if {$slack < 0} {
    lappend problems "worst $name slack [format %.2f $slack] ps"
  }
}

# SPINE HOPS
# One slack for each side of each hop, or "none" where no path joins the two groups.
proc hop_slack {from to side} {
  with_output_to_variable text {
    report_checks -from $from -to $to -path_delay $side -format end -group_path_count 1
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint required arrival slack]} {
      return [list $slack $endpoint]
    }
  }
  return {none -}
}

if {$mode eq "func"} {
  set feeder_regs [dict get $groups feeder]
  foreach path $engine_paths {
    set bank [dict get $bank_regs $path]
    set engine [dict get $groups $path]
    foreach side {max min} {
      foreach {hop from to} [list feeder->bank $feeder_regs $bank bank->engine $bank $engine] {
        lassign [hop_slack $from $to $side] slack endpoint
        puts $out "hop $hop $path $side $slack $endpoint"
        if {$slack eq "none"} {
          lappend problems "no path on the spine hop $hop of $path"
        } elseif {$slack < 0} {
          lappend problems "spine hop $hop of $path [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps"
        }
      }
    }
  }
}

# CLOCK ARRIVAL BY LEVEL
# Registers of the core clock only, the spine banks also on their own.
if {$clocks eq "propagated"} {
  set latency_groups $groups
  dict for {path registers} $bank_regs {
    dict set latency_groups bank:$path $registers
  }
  dict for {level registers} $latency_groups {
    set arrivals {}
    foreach register $registers {
      foreach pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"] {
        if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
          continue
        }
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
          lappend arrivals $time
        }
      }
    }
    if {[llength $arrivals]} {
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $out [format "latency %s min %.2f mean %.2f max %.2f" $level [lindex $arrivals 0] $mean [lindex $arrivals end]]
    } else {
      puts $out "latency $level none"
      lappend problems "no clock arrival at the registers of $level"
    }
  }
}

# VERDICT
foreach problem $problems {
  puts $out "problem $problem"
}
puts $out "verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]"
close $out

report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full > $report.setup
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full > $report.hold
if {[llength $problems]} {
  exit 1
}
