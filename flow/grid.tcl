add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
set strap_pitch [setting grid strap_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins [setting grid pin_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 STRAPS OF THE TOP
# Default via arrays between M6 and M7 put cuts 34 nm apart where the rules ask for 45,
# so the cut pitch is set by hand.
if {[setting grid top_layer] eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 \
    -pitch [setting grid top_strap_pitch] -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# MACROS
# The SRAM supply pins are horizontal M4 bars that the M5 straps cross. A partition's
# supply pins are its M6 straps, which the top's M7 straps cross.
set halo [setting macros halo]
set sram_masters {}
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[string match fake* $name]} {
    lappend sram_masters $name
  } else {
    lappend block_masters $name
  }
}
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name srams -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid srams -layers {M4 M5}
}
if {[llength $block_masters] > 0} {
  define_pdn_grid -name partitions -macro -cells [lsort -unique $block_masters] -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
