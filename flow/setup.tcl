lappend auto_path {*}[glob -nocomplain /usr/share/tcltk/tcllib*]
package require json

set level    $::env(LEVEL)
set top      $::env(TOP)
set work_dir $::env(WORK_DIR)
set flow_dir [file dirname [file normalize [info script]]]

set settings_file [open $::env(FLOW_SETTINGS)]
set settings [json::json2dict [read $settings_file]]
close $settings_file

proc setting {args} {
  return [dict get $::settings {*}$args]
}

set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
set cell_libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS)}]
foreach lib [concat $cell_libs $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc is_macro {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc read_timing_setup {} {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc set_layers {} {
  set layers [setting routing min_layer]-[setting routing max_layer]
  set_routing_layers -signal $layers -clock $layers
}
