# Frozen buffers after global placement

# Clear the marks of hold_buffers.tcl, so that repair can work on these nets again
foreach net $::held_nets {
  $net setDoNotTouch 0
}
puts "release_buffers: [llength $::held_nets] nets released"

# Delete the west band's placeholders (pin_band.tcl) before legalization
foreach inst $::pin_band {
  odb::dbInst_destroy $inst
}
puts "release_buffers: [llength $::pin_band] west band placeholders deleted"
