set block [ord::get_db_block]
set die   [$block getDieArea]
set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]

# PORTS BY SIDE
# Each side takes its ports in name order, spread evenly over its stretch of the edge.
# A side along a column of SRAMs takes M6, which passes over them.
set hor_layer [setting pins hor_layer]
set ver_layer [setting pins ver_layer]
set corner 2.0
set placed [dict create]

foreach side [setting pins sides] {
  set edge [dict get $side edge]
  set from [expr {[dict exists $side from] ? [dict get $side from] : 0.0}]
  set to   [expr {[dict exists $side to]   ? [dict get $side to]   : 1.0}]

  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $placed $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern [dict get $side ports] {
      if {$name eq $pattern || [string match $pattern $name]} {
        lappend ports $name
        dict set placed $name 1
        break
      }
    }
  }
  set ports [lsort -dictionary $ports]
  set count [llength $ports]
  if {$count == 0} {
    continue
  }

  if {$edge in {bottom top}} {
    set start [expr {$die_left + $corner + $from * ($die_right - $die_left - 2 * $corner)}]
    set stop  [expr {$die_left + $corner + $to   * ($die_right - $die_left - 2 * $corner)}]
    set layer $ver_layer
  } else {
    set start [expr {$die_bottom + $corner + $from * ($die_top - $die_bottom - 2 * $corner)}]
    set stop  [expr {$die_bottom + $corner + $to   * ($die_top - $die_bottom - 2 * $corner)}]
    set layer $hor_layer
  }
  if {[dict exists $side layer]} {
    set layer [dict get $side layer]
  }
  set step [expr {($stop - $start) / $count}]
  set index 0
  foreach name $ports {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along $die_bottom] }
      top    { set location [list $along $die_top] }
      left   { set location [list $die_left $along] }
      right  { set location [list $die_right $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports without a side: [lrange $missing 0 20]"
}
