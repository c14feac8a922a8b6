set block [ord::get_db_block]
set core_bottom [um [[$block getCoreArea] yMin]]
set halo [setting macros halo]

# REGISTER BANKS UNDER THEIR PARTITIONS
# Each spine bank is kept in the south corridor under the engine that it feeds, so that
# the hop from the bank into the engine stays short. A region is an exclusive area for the
# rest of the top, so it covers only the upper band of the corridor: over the whole corridor
# the top's repeaters piled into the channel mouths and global routing overflowed.
set index 0
foreach rule [setting regions] {
  if {[dict exists $rule box]} {
    # A box in shares of the core: x from, y from, x to, y to.
    lassign [dict get $rule box] fx0 fy0 fx1 fy1
    set core [$block getCoreArea]
    set width [expr {[$core xMax] - [$core xMin]}]
    set height [expr {[$core yMax] - [$core yMin]}]
    set region [odb::dbRegion_create $block region_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$core xMin] + round($fx0 * $width)}] [expr {[$core yMin] + round($fy0 * $height)}] \
      [expr {[$core xMin] + round($fx1 * $width)}] [expr {[$core yMin] + round($fy1 * $height)}]
    set group [odb::dbGroup_create $region group_$index]
    set members 0
    foreach inst [$block getInsts] {
      if {![is_macro $inst] && [regexp -- [dict get $rule cells] [string map {\\ ""} [$inst getName]]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "no cells match [dict get $rule cells]"
    }
    incr index
    continue
  }
  set band [setting regions_band]
  set anchor ""
  foreach inst [$block getInsts] {
    set anchor_pattern [expr {[dict exists $rule over] ? [dict get $rule over] : [dict get $rule under]}]
    if {[is_macro $inst] && [regexp -- $anchor_pattern [string map {\\ ""} [$inst getName]]]} {
      set anchor $inst
    }
  }
  if {$anchor eq ""} {
    error "no partition matches $anchor_pattern"
  }
  set box [$anchor getBBox]

  set region [odb::dbRegion_create $block region_$index]
  $region setRegionType INCLUSIVE
  if {[dict exists $rule over]} {
    set bottom [expr {[$box yMax] + [dbu $halo]}]
    set top [expr {$bottom + [dbu $band]}]
  } elseif {[dict exists $rule at_core_edge] && [dict get $rule at_core_edge]} {
    # the band along the core's south edge, below the corridor's through-traffic
    set bottom [dbu $core_bottom]
    set top [expr {min([$box yMin] - [dbu $halo], $bottom + [dbu $band])}]
  } else {
    set top [expr {[$box yMin] - [dbu $halo]}]
    set bottom [expr {max([dbu $core_bottom], $top - [dbu $band])}]
  }
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  set group [odb::dbGroup_create $region group_$index]

  set members 0
  foreach inst [$block getInsts] {
    if {![is_macro $inst] && [regexp -- [dict get $rule cells] [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells match [dict get $rule cells]"
  }
  incr index
}
