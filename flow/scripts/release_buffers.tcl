# Frozen buffers after global placement

# Clear the marks of hold_buffers.tcl, so that repair can size these buffers again
foreach inst $::held_buffers {
  $inst setDoNotTouch 0
}
puts "release_buffers: [llength $::held_buffers] buffers released"
