# Setup is timed at the slow corner and hold at both. Corners must be named before any
# Liberty is read, so the common set-up is handed none and the lists are read here.
set corner_libs [dict create \
  slow [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] \
  fast [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(FAST_BLOCK_LIBS)]]
set ::env(CORNER_LIBS) {}
set ::env(MACRO_LIBS) {}
set ::env(BLOCK_LIBS) {}
source [file join [file dirname [info script]] setup.tcl]

define_corners slow fast
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# STAGE FIGURES
proc report_stage {stage file} {
  set cells 0
  set buffers 0
  set clock_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_macro $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {![regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    incr buffers
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock_buffers
      }
    }
  }
  set channel [open $file w]
  puts $channel "stage $stage"
  puts $channel "cells $cells"
  puts $channel "buffers $buffers"
  puts $channel "clock_buffers $clock_buffers"
  close $channel
  report_worst_slack -max >> $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  foreach corner {slow fast} {
    set channel [open $file a]
    puts $channel "\ncorner $corner, hold then setup"
    close $channel
    report_check_types -max_delay -min_delay -corner $corner >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
