source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] markers.tcl]

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_layers

# GLOBAL ROUTE
# Overflow left here turns into violations and long runs in detailed routing, so both
# global routes keep a congestion report and print their table of totals to the log.
dict for {layer adjustment} [setting route layer_adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $work_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $work_dir/global_route.rpt

# PORT BUFFERS
# Every signal port must meet a buffer or inverter. Repair can leave a port on logic or a
# scan flop, so those ports get one here, kept from later repair by dont_touch.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        set buffered 0
      }
    }
    if {!$buffered && [llength [$net getITerms]] > 0} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

set port_buffers {}
foreach port [unbuffered_ports] {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set buffer [insert_buffer -net [get_property [get_nets -of_objects [get_ports $port]] name] \
      -buffer_cell [setting route port_buffer] -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -load_pins [get_ports $port] -buffer_cell [setting route port_buffer] \
      -buffer_name port_buffer -net_name port_net]
  }
  lappend port_buffers $buffer
  puts "port $port buffered"
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}

# REPAIR ON GLOBAL ROUTES
# The scan enable is held at 0 by case analysis, which leaves its buffer tree without
# slews, so the case is lifted while repair_design works.
set scan_enable [get_ports [setting scan enable]]
unset_case_analysis $scan_enable
repair_design -slew_margin [setting route slew_margin]
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin [setting route setup_margin]
repair_timing -hold -hold_margin [setting route hold_margin]
detailed_placement
check_placement

# The repair moves and adds enough cells that an incremental route of the touched nets
# left some overflow in the feeder's logic column, so the whole design is routed again.
global_route -verbose -congestion_report_file $work_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage repair $work_dir/repair.rpt
set left [unbuffered_ports]
if {[llength $left] > 0} {
  error "ports without a buffer: $left"
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so the check
# is kept for the record and nothing is left for repair_antennas to do.
set antennas [check_antennas -report_file $work_dir/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on global routes"
}

# SRAM PIN ACCESS
# The SRAM pins are 24 nm strips on the macro edge, with the macro's M4 supply bars 24 nm
# behind them. Where an M3 track falls inside a strip, the router drops a via into the pin
# and the M4 end around it breaks the end-of-line rule against the bar, which it never
# clears. Vias are kept out of the pins until routing is done, so that every pin is
# entered along M4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_keepouts {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    foreach layer {V3 V4} {
      lappend pin_keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# DETAILED ROUTE
detailed_route -output_drc $work_dir/drc.rpt -verbose 1
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage detailed_route $work_dir/detailed_route.rpt

# REPAIR ON EXTRACTED WIRES
# Hold read about 10 ps worse after extraction than on global routes, so the last
# repair works on the extracted wires and routes its changes again.
repair_routed_timing -setup_margin [setting route routed_setup_margin] \
  -hold_margin [setting route routed_hold_margin] -extract_args [list -ext_model_file $extraction_rules] -route_args [list -output_drc $work_dir/drc.rpt]
# The repair's last routing can leave a marker that its router counts as fixed (a wire
# hemmed in beside a partition's blockage): the nets named are routed again.
clear_markers $work_dir/drc.rpt 2 routing
foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}
write_db $work_dir/route.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage routed_repair $work_dir/routed_repair.rpt
report_clock_skew >> $work_dir/routed_repair.rpt
report_checks -path_delay max -group_path_count 5 -format full > $work_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full >> $work_dir/timing.rpt
