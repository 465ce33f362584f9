# Signal net split
#
# Split signal nets whose loads read a slower edge than limit (ps at the session's corner) on the
# extraction, and return {name net} of the nets changed. In release-b61e713 the second ECO round's
# route left net9458 (a BUFx16f repair buffer driving 36 D pins of the issue queue's entry lines)
# at up to 0.3232 ns of slew at FF, over the limit of 0.32 ns, and 0.313 ns at SS; signoff failed
# those 10 pins at FF alone. The fast session of the third round read them on the route's
# extraction, and its repair_design reported 4 slew violations and changed no cell, while the
# Liberty limit held by the timer was met everywhere else. A net driven by a buffer is split as the
# clock split does (flow/scripts/split_clock_nets.tcl): a copy of the buffer, fed from the same
# net, drives the half of the sinks farther from it. A net over the limit whose driver is not a
# buffer, or that has one sink, is reported and left to repair_design.
source $::env(PROJECT_DIR)/flow/scripts/split_clock_nets.tcl
set ::signal_split_serial 0
proc split_signal_nets {limit} {
  set block [ord::get_db_block]
  set worst [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set worst [$net getName] $net
  }

  set changed [dict create]
  set split 0
  dict for {name net} $worst {
    set driver [$net getFirstOutput]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list {*}[split_pin_center $iterm] $iterm]
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 2} {
      puts "split_signal_nets: $name has [llength $sinks] sinks and no buffer as its driver, left as it is"
      continue
    }
    lassign [split_pin_center $driver] dx dy
    set copy_net [split_far_half $block [$driver getInst] $sinks $dx $dy slew_split ::signal_split_serial SIGNAL]
    dict set changed $name $net
    dict set changed [$copy_net getName] $copy_net
    incr split
  }
  puts "split_signal_nets: [dict size $worst] signal nets over $limit ps; $split split"
  return $changed
}
