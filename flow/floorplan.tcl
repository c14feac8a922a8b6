source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $top
read_timing_setup

set block [ord::get_db_block]
set site  [setting floorplan site]
set site_width  [um [[find_site $site] getWidth]]
set row_height  [um [[find_site $site] getHeight]]
set core_space  [setting floorplan core_space]
set tap_master  [setting floorplan tap_cell]
set tap_distance [setting floorplan tap_distance]

# CELL AREA
proc area_by_kind {} {
  set areas [dict create cells 0.0 macros 0.0 taps 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[is_macro $inst]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  return $areas
}

# Each SRAM input that logic drives gets about five hold buffers after the clock tree.
# They are counted here so that the outline holds them; tied pins need none.
proc hold_allowance {} {
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [string match -nocase *clk [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set tied 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        incr pins
      }
    }
  }
  set buffer [[ord::get_db] findMaster [setting floorplan hold_buffer]]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  return [list $pins [expr {$pins * [setting floorplan hold_buffers_per_pin] * $buffer_area}]]
}

set synth_areas [area_by_kind]
lassign [hold_allowance] hold_pins hold_area
set cell_area  [dict get $synth_areas cells]
set macro_area [dict get $synth_areas macros]

# OUTLINE
# A partition is sized from its cells at the target utilization, with the share of the
# taps taken from a trial floorplan of the first estimate.
proc make_floorplan {width height} {
  set space [setting floorplan core_space]
  initialize_floorplan -site [setting floorplan site] \
    -die_area  [list 0 0 [expr {$width + 2 * $space}] [expr {$height + 2 * $space}]] \
    -core_area [list $space $space [expr {$width + $space}] [expr {$height + $space}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

proc remove_taps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
}

set aspect [setting floorplan aspect_ratio]
if {[dict exists $settings floorplan side_margin]} {
  # The top is as wide as its row of partitions with their channels and side margins, and
  # its height follows from the aspect ratio; the corridors take what is left.
  set row_width [expr {[setting floorplan side_margin] * 2 - [setting floorplan channel]}]
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]] + [setting floorplan channel]}]
    }
  }
  set core_width  [snap [expr {$row_width + $site_width - 1e-6}] $site_width]
  set core_height [snap [expr {$core_width * $aspect}] $row_height]
} elseif {[dict exists $settings floorplan core_size]} {
  # A partition's outline is fixed at RTL freeze, so a later RTL change keeps it.
  lassign [setting floorplan core_size] core_width core_height
} else {
  set utilization [setting floorplan utilization]
  set growth      [setting floorplan growth]
  set needed [expr {$cell_area * (1.0 + $growth) + $hold_area + $macro_area}]
  set core_width  [snap [expr {sqrt($needed / $utilization / $aspect)}] $site_width]
  set core_height [snap [expr {$core_width * $aspect}] $row_height]
  make_floorplan $core_width $core_height
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
  set tap_share [expr {[dict get [area_by_kind] taps] / ($core_width * $core_height)}]
  remove_taps
  set core_area [expr {$needed / ($utilization - $tap_share)}]
  set core_width  [snap [expr {sqrt($core_area / $aspect)}] $site_width]
  set core_height [snap [expr {$core_width * $aspect}] $row_height]
}
make_floorplan $core_width $core_height
set_layers

# MACROS, TAPS, GRID, PINS
source [file join $flow_dir macros.tcl]
source [file join $flow_dir regions.tcl]

set halo [setting macros halo]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

source [file join $flow_dir grid.tcl]
source [file join $flow_dir pins.tcl]

# SCAN FLOPS
source [file join $flow_dir scan_swap.tcl]

# REPORT
set core [$block getCoreArea]
set core_area_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set areas [area_by_kind]
set used [expr {[dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps] + $hold_area}]
set report [open $work_dir/floorplan.rpt w]
puts $report [format "level                 %s" $level]
puts $report [format "synthesized cells     %.1f um2" $cell_area]
puts $report [format "cells with scan flops %.1f um2" [dict get $areas cells]]
puts $report [format "macros                %.1f um2" [dict get $areas macros]]
puts $report [format "taps                  %.1f um2" [dict get $areas taps]]
puts $report [format "hold buffers          %.1f um2 (%d SRAM inputs)" $hold_area $hold_pins]
puts $report [format "core                  %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
puts $report [format "die                   %.3f x %.3f um" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
puts $report [format "utilization with hold %.1f%%" [expr {100.0 * $used / $core_area_um2}]]
close $report

write_db $work_dir/floorplan.odb
write_def $work_dir/floorplan.def
