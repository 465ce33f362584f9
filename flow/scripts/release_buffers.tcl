# Frozen buffers after global placement

# Clear the marks of hold_buffers.tcl, so that repair can work on these nets again
foreach net $::held_nets {
  $net setDoNotTouch 0
}
puts "release_buffers: [llength $::held_nets] nets released"
