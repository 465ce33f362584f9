# Clock arrival at the port registers
#
# The port budgets count from the mean arrival over all registers, so a port register that is
# clocked away from the mean gains or loses that much of its budget.

source /opt/signoff/sdc.tcl

source $::env(PROJECT_DIR)/flow/scripts/port_paths.tcl

set port_registers [port_path_registers]
puts "port clocks: [dict size $port_registers] registers and macros on port paths"

# Compare each one's clock latency with its clock's mean, corner by corner
set all_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $all_latencies {
  set sums {}
  set counts {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  dict for {corner count} $counts {
    set mean [expr {[dict get $sums $corner] / $count}]
    set lowest 1.0
    set highest -1.0
    set worst ""
    set port_count 0
    dict for {pin corners} $pins {
      if {![dict exists $port_registers [string map {\\ ""} [get_full_name [$pin instance]]]]} continue
      if {![dict exists $corners $corner]} continue
      incr port_count
      set offset [expr {[dict get $corners $corner] - $mean}]
      if {$offset < $lowest} { set lowest $offset }
      if {$offset > $highest} { set highest $offset }
      if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} { set worst [list [get_full_name $pin] $offset] }
    }
    if {!$port_count} {
      puts [format "port clocks: %s %s: mean insertion %.1f ps over %d registers, no port register" \
        $clock $corner [expr {$mean * 1e12}] $count]
      continue
    }
    puts [format "port clocks: %s %s: mean insertion %.1f ps over %d registers; %d port registers from %+.1f to %+.1f ps of it, worst %s" \
      $clock $corner [expr {$mean * 1e12}] $count $port_count [expr {$lowest * 1e12}] [expr {$highest * 1e12}] [lindex $worst 0]]
  }
}
