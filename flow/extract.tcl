read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so the kit's values are set on them
# before extraction, as sign-off does. Their values are in the cells' units (kohm), which
# the session takes from one of the kit's libraries.
read_liberty [lindex $::env(SLOW_LIBS) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
# The rules hold one RC model (index 0), which serves the slow, typical and fast corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
