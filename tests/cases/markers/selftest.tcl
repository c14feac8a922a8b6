# Self-test of the router marker check (flow/markers.tcl), on a routed database: each case
# must end in the check's own error. Written for this project; run by make markers-selftest.
source [file join [file dirname [info script]] .. .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. .. flow markers.tcl]
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set cases [file dirname [info script]]

proc run_case {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "case $name: error: $message"
  } else {
    puts "case $name: passed"
  }
}

run_case unparsed [list marker_nets [file join $cases unparsed.rpt]]
run_case unknown_net [list marker_nets [file join $cases unknown_net.rpt]]

# A routing blockage on M3 and M4 over 4 um by 4 um at the middle of the core, where
# signal wires pass, must leave markers that no round is allowed to clear.
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
set half [expr {2 * $dbu}]
foreach layer {M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
run_case planted [list clear_markers $work_dir/planted_drc.rpt 0 "markers self-test"]
