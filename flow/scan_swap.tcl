set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm [setting scan enable]]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block [setting scan enable]]
  $enable_port connect $enable_net
}

# FLOPS TO SCAN FLOPS
# The kit's scan flop has only QN, like the flop that synthesis maps to, so the data
# polarity stays as it is. SI is left open until the chains are stitched by location.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend other_flops "[$inst getName] ($master)"
  }
}
if {[llength $other_flops] > 0} {
  error "flops without a scan twin: [lrange $other_flops 0 10]"
}
puts "scan: $swapped flops swapped"
