# Clock arrival at the port registers
#
# The port budgets count from the mean arrival over all registers, so a port register that is
# clocked away from the mean gains or loses that much of its budget.

source /opt/signoff/sdc.tcl

# Collect the registers that a functional port reaches or that drive one, through logic only
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

proc cone {nets forward} {
  set registers {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set registers [string map {\\ ""} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        if {[$other getNet] ne "NULL"} { lappend nets [$other getNet] }
      }
    }
  }
  return $registers
}

set inputs {}
set outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  if {[string match scan_* [$bterm getName]] || [$bterm getName] eq "clk_core"} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend inputs $net } else { lappend outputs $net }
}
set port_registers [dict merge [cone $inputs 1] [cone $outputs 0]]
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
