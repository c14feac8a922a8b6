# ROUTER MARKERS
# clear_markers DRC_FILE ROUNDS STAGE: the routed design is checked as it stands (a repair
# may have undone its last routed round), and while the router's report DRC_FILE names markers,
# the signal nets that they name are ripped up and routed again inside an incremental
# route, at most ROUNDS times. Supply nets are never ripped up. Markers left after that
# are an error, and so is a line of the report that is not understood.

# Count of markers and the signal nets that they name.
proc marker_nets {drc_file} {
  set block [ord::get_db_block]
  set count 0
  set nets {}
  if {![file exists $drc_file]} {
    error "markers: no router report $drc_file"
  }
  set file [open $drc_file]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[string trim $line] eq "" || [regexp {^\s*bbox = } $line]} {
      continue
    } elseif {[regexp {^violation type: } $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {![string match net:* $source]} {
          continue
        }
        set name [string map {\\ {}} [string range $source 4 end]]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "markers: $drc_file names net $name, which the design lacks"
        }
        if {[$net getSigType] in {POWER GROUND}} {
          continue
        }
        lappend nets $net
      }
    } else {
      error "markers: line of $drc_file not understood: $line"
    }
  }
  return [list $count [lsort -unique $nets]]
}

proc clear_markers {drc_file rounds stage} {
  detailed_route -check_only -output_drc $drc_file
  lassign [marker_nets $drc_file] count nets
  for {set round 1} {$count > 0 && $round <= $rounds} {incr round} {
    set names {}
    foreach net $nets {
      lappend names [$net getName]
    }
    puts "$stage: $count router markers; round $round rips up and routes again: [join $names { }]"
    if {[llength $nets] == 0} {
      break
    }
    dict for {layer adjustment} [setting route layer_adjustments] {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -verbose 1
    lassign [marker_nets $drc_file] count nets
  }
  if {$count > 0} {
    error "$stage: the router left $count markers in $drc_file"
  }
}
