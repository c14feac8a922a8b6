set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]
set halo [setting macros halo]
set gap  [expr {2 * $halo}]

# FIND BY MASTER AND PATH
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -index 0 $macros]

set taken [dict create]
set placements {}
foreach rule [setting macros rules] {
  set found {}
  foreach item $macros {
    set inst [lindex $item 1]
    if {[[$inst getMaster] getName] ne [dict get $rule master]} {
      continue
    }
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    # Escapes in the database names are not part of the RTL path.
    if {[regexp -- [dict get $rule path] [string map {\\ ""} [$inst getName]]]} {
      set found $inst
      break
    }
  }
  if {$found eq ""} {
    error "no macro $rule"
  }
  dict set taken [$found getName] 1
  lappend placements [dict create inst $found edge [dict get $rule edge] row [dict get $rule row]]
}

set unplaced {}
foreach item $macros {
  if {![dict exists $taken [lindex $item 0]]} {
    lappend unplaced [lindex $item 0]
  }
}
if {[llength $unplaced] > 0} {
  error "macros without a rule: $unplaced"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc by_row {edge} {
  set members {}
  foreach placement $::placements {
    if {[dict get $placement edge] eq $edge} {
      lappend members $placement
    }
  }
  return [lsort -integer -command {apply {{a b} {expr {[dict get $a row] - [dict get $b row]}}}} $members]
}

# Macro pins sit on the west edge of the unturned macro, so west-edge macros are
# mirrored about the y axis to turn their pins towards the logic.
proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# COLUMNS ALONG THE WEST AND EAST EDGES
foreach edge {west east} {
  set column [by_row $edge]
  if {[llength $column] == 0} {
    continue
  }
  set column_height [expr {-$gap}]
  foreach placement $column {
    lassign [macro_size [dict get $placement inst]] width height
    set column_height [expr {$column_height + $height + $gap}]
  }
  set y [snap [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2.0}] $row_height]
  foreach placement $column {
    set inst [dict get $placement inst]
    lassign [macro_size $inst] width height
    if {$edge eq "west"} {
      place_one $inst $core_left $y MY
    } else {
      place_one $inst [snap [expr {$core_right - $width}] $site_width] $y R0
    }
    set y [snap [expr {$y + $height + $gap + $row_height - 1e-6}] $row_height]
  }
}

# NORTH EDGE, CENTRED
foreach placement [by_row north] {
  set inst [dict get $placement inst]
  lassign [macro_size $inst] width height
  set x [snap [expr {($core_left + $core_right - $width) / 2.0}] $site_width]
  set y [snap [expr {$core_top - $height}] $row_height]
  place_one $inst $x $y R0
}

# PARTITIONS IN ONE ROW, SOUTH EDGES ALIGNED
set row [by_row row]
if {[llength $row] > 0} {
  set channel [setting floorplan channel]
  set row_width [expr {-$channel}]
  set row_height_max 0.0
  foreach placement $row {
    lassign [macro_size [dict get $placement inst]] width height
    set row_width [expr {$row_width + $width + $channel}]
    set row_height_max [expr {max($row_height_max, $height)}]
  }
  set x [snap [expr {$core_left + ($core_right - $core_left - $row_width) / 2.0}] $site_width]
  # The row stands at a share of the free height above the core's bottom (half by
  # default). At the top the south corridor carries the whole spine and is made the
  # taller one.
  set share [expr {[dict exists $settings macros row_position] ? [setting macros row_position] : 0.5}]
  set y [snap [expr {$core_bottom + ($core_top - $core_bottom - $row_height_max) * $share}] $row_height]
  foreach placement $row {
    set inst [dict get $placement inst]
    lassign [macro_size $inst] width height
    place_one $inst $x $y R0
    # Snapped down, so that no channel is wider than its limit.
    set x [snap [expr {$x + $width + $channel}] $site_width]
  }
}

# KEEP-OUT IN FRONT OF THE PINS
# Hold buffers on the SRAM inputs gather in front of the pin edge. A soft blockage keeps
# global placement out of that strip and lets repair and legalization use it.
set strip [setting macros pin_side_halo]
if {$strip > 0} {
  foreach placement $placements {
    set inst [dict get $placement inst]
    set box [$inst getBBox]
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + [um [$pin_box xMin]]}]
      incr pin_count
    }
    set pin_x [expr {$pin_x / $pin_count}]
    set left  [um [$box xMin]]
    set right [um [$box xMax]]
    if {abs($pin_x - $left) < abs($pin_x - $right)} {
      set region [list [expr {max($core_left, $left - $halo - $strip)}] [um [$box yMin]] [expr {$left - $halo}] [um [$box yMax]]]
    } else {
      set region [list [expr {$right + $halo}] [um [$box yMin]] [expr {min($core_right, $right + $halo + $strip)}] [um [$box yMax]]]
    }
    create_blockage -region $region -soft
  }
}
