read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 1600 $::env(IMAGE)

# A second picture of one area, given as AREA="x0 y0 x1 y1" in microns.
if {[info exists ::env(AREA)] && [info exists ::env(AREA_IMAGE)]} {
  save_image -area $::env(AREA) -width 800 $::env(AREA_IMAGE)
}
