# Clock gate balancing
#
# The tree builder treats every clock gate as a sink of one tree and builds the gated branch behind
# it apart, then pads the gate's input with a chain of delay buffers. With the ctrl branch's
# latency unknown at that point (no paths yet for the generated clock), the chain came out some
# 200 ps too long. Here each gate's branch is brought to the mean latency of the ungated registers
# at the slow corner: buffers of that chain come off where the branch is late, and buffers go in
# ahead of the gate where it is early.

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set tolerance 15e-12

proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} { return [$driver_inst getName] }
    set net [[$driver_inst findITerm A] getNet]
  }
  return ""
}

proc sta_pin {inst name} {
  set pin [get_pins -quiet "[$inst getName]/$name"]
  if {![llength $pin]} { error "balance_clock_gates: no timing pin [$inst getName]/$name" }
  return $pin
}

proc slow_latency {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} { return [dict get $corners slow] }
  }
  error "balance_clock_gates: no slow-corner clock arrival at [get_full_name $pin]"
}

# Mean slow-corner latency of the ungated registers and of each gate's registers
proc branch_latencies {} {
  set sums {}
  set counts {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set gate [gate_of [sta::sta_to_db_inst [$pin instance]]]
      dict incr counts $gate
      dict set sums $gate [expr {([dict exists $sums $gate] ? [dict get $sums $gate] : 0) + [dict get $corners slow]}]
    }
  }
  return [dict map {gate sum} $sums { expr {$sum / [dict get $counts $gate]} }]
}

# The chain of single-load buffers that feeds a gate's clock pin, nearest the gate first
proc feeding_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure, adjust, and measure again, since a buffer taken off also changes the slews around it
set changed {}
set serial 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set latencies [branch_latencies]
  if {![dict exists $latencies ""]} { error "balance_clock_gates: no ungated register found" }
  set target [dict get $latencies ""]
  puts [format "balance_clock_gates: pass %d, ungated registers at %.1f ps" $pass [expr {$target * 1e12}]]
  set adjusted 0
  dict for {gate_name latency} $latencies {
    if {$gate_name eq ""} continue
    set offset [expr {$latency - $target}]
    if {abs($offset) <= $tolerance} continue
    set gate [$block findInst $gate_name]
    set clock_pin [sta_pin $gate CLK]

    if {$offset > 0} {
      # Take buffers off the chain ahead of the gate, nearest first, while the branch stays late
      set added 0
      set removed 0
      foreach buffer [feeding_chain $gate] {
        set buffer_input [sta_pin $buffer A]
        set step [expr {[slow_latency $clock_pin] - [slow_latency $buffer_input]}]
        if {$offset - $step < -$tolerance} break
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm Y] getNet]
        [$gate findITerm CLK] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        [$gate findITerm CLK] connect $input_net
        set offset [expr {$offset - $step}]
        incr removed
        estimate_parasitics -placement
      }
      puts [format "balance_clock_gates: %s %+.1f ps late, %d buffers taken off, %+.1f ps left" \
        $gate_name [expr {($latency - $target) * 1e12}] $removed [expr {$offset * 1e12}]]
    } else {
      # Put buffers in ahead of the gate, each measured as it goes in
      set added 0
      set removed 0
      lassign [$gate getLocation] x y
      while {$offset < -$tolerance} {
        set before [slow_latency $clock_pin]
        set net [[$gate findITerm CLK] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${gate_name}_balance_buffer_$serial]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        # A net named like the buffer makes the written netlist illegal Verilog
        set new_net [odb::dbNet_create $block ${gate_name}_balance_net_$serial]
        incr serial
        $new_net setSigType CLOCK
        [$gate findITerm CLK] disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        [$gate findITerm CLK] connect $new_net
        estimate_parasitics -placement
        set step [expr {[slow_latency $clock_pin] - $before}]
        if {$step <= 0} { error "balance_clock_gates: a buffer ahead of $gate_name added no delay" }
        set offset [expr {$offset + $step}]
        incr added
        if {$offset > $tolerance} break
      }
      puts [format "balance_clock_gates: %s %+.1f ps early, %d buffers put in, %+.1f ps left" \
        $gate_name [expr {($latency - $target) * 1e12}] $added [expr {$offset * 1e12}]]
    }
    if {$removed || $added} {
      dict set changed $gate_name 1
      incr adjusted
    }
  }
  if {!$adjusted} break
}
puts "balance_clock_gates: [dict size $changed] of [expr {[dict size $latencies] - 1}] gated branches changed"
