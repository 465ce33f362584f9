# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan_replace: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable getNet]

# Swap every DFFHQN for the SDFH of the same drive and Vt.
# SDFH has only QN, like DFFHQN, so the function is kept with SE low.
# Until the chains are stitched, each SI reads its own QN, which adds no cells and no area.
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr replaced
}
puts "scan_replace: $replaced flops replaced by SDFH"

# Refuse any other flop or latch
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "scan_replace: [$inst getName] is a $master_name, which has no scan replacement here"
  }
}
