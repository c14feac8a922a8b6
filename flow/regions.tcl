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
  set band [setting regions_band]
  set anchor ""
  foreach inst [$block getInsts] {
    if {[is_macro $inst] && [regexp -- [dict get $rule under] [string map {\\ ""} [$inst getName]]]} {
      set anchor $inst
    }
  }
  if {$anchor eq ""} {
    error "no partition matches [dict get $rule under]"
  }
  set box [$anchor getBBox]

  set region [odb::dbRegion_create $block region_$index]
  $region setRegionType INCLUSIVE
  set top [expr {[$box yMin] - [dbu $halo]}]
  set bottom [expr {max([dbu $core_bottom], $top - [dbu $band])}]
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
