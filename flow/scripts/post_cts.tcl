# Clock tree, after the tree is built

set block [ord::get_db_block]

# The tree builder gives the root nets of each tree a non-default rule of double width and spacing.
# Each of the issue queue's 96 entry clock gates starts a tree of its own, a few um across inside the
# west band, and its two root nets (the gate's output and the net below its first buffer) took part
# in 4,328 of the 21,269 violations that the first detailed-route pass of release-8d926b4 left in the
# band, most of them spacing on M3 to M5. Nets that short gain little from the rule, so it is taken
# off them; the core and ctrl trees keep it.
set ndr_removed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || ![string match "*entry_clk" [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr ndr_removed
}
puts "post_cts: non-default rule taken off $ndr_removed entry clock root nets"

# Find each macro's nearest register that shared its clock net before the tree
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach entry $::macro_clocks {
  lassign $entry macro_name pin_name root_name
  set macro [$block findInst $macro_name]
  set clock_pin [$macro findITerm $pin_name]
  lassign [pin_center $clock_pin] mx my
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDFH* $master_name]} continue
    set clock [[$inst findITerm CLK] getNet]
    # Follow the flop's clock net up through the tree's buffers to the net it started on
    set net $clock
    while {$net ne "NULL" && [$net getName] ne $root_name} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} continue
    lassign [pin_center [$inst findITerm CLK]] fx fy
    set distance [expr {abs($fx - $mx) + abs($fy - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "post_cts: no register shares the clock $root_name of $macro_name" }

  # Drive the macro from its own buffer beside its clock pin, fed from the net above that leaf. The
  # macro then sees its registers' latency, and its pin load stays off the register leaves.
  set leaf_buffer [[$best getFirstOutput] getInst]
  if {![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} { error "post_cts: $macro_name's nearest leaf has no buffer" }
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${macro_name}_clock_buffer]
  $buffer setLocation [expr {int($mx) - [[$buffer getMaster] getWidth]}] [expr {int($my)}]
  $buffer setPlacementStatus PLACED
  set macro_clock [odb::dbNet_create $block ${macro_name}_clock]
  $macro_clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_clock
  $clock_pin connect $macro_clock
  puts [format "post_cts: %s/%s driven by its own %s from %s, %.1f um from its nearest register" $macro_name $pin_name \
    [[$leaf_buffer getMaster] getName] [$feed getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Legalize the new buffers now, so that the balancing and the repair see where they end up. A
# buffer beside a pin in a channel without rows moves up to 40 um out of it.
detailed_placement

# Split clock nets with slow edges
# On release-67a4c07 the routed leaves read up to 1.6 times this estimate's slew at SS, and SS at least
# 1.06 times TT, so 40 ps here keeps the clock pins under signoff's 60 ps at TT.
source $::env(PROJECT_DIR)/flow/scripts/split_clock_nets.tcl
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  if {![dict size [split_clock_nets $::env(CLOCK_SLEW_LIMIT)]]} break
  detailed_placement
}

# Bring each clock gate's branch to the ungated registers' latency
source $::env(PROJECT_DIR)/flow/scripts/balance_clock_gates.tcl

# Split again where the balance left a long hop ahead of a gate
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  if {![dict size [split_clock_nets $::env(CLOCK_SLEW_LIMIT)]]} break
  detailed_placement
}

# Port budgets follow the tree: read the constraints again with the tree built
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock macros earlier where their input paths have the slack
source $::env(PROJECT_DIR)/flow/scripts/clock_macros_early.tcl
advance_macro_clocks 3
detailed_placement
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

puts "post_cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Repair slew with margin, then timing
# The first scan register of chain 7 sits far east of its scan_in pin, and that net's slew at SS
# read 0.342 ns after routing (limit 0.32 ns) where the placement estimate passed it (release-67a4c07).
repair_design -slew_margin $::env(TREE_SLEW_MARGIN) -verbose
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Clock registers later where the repair stopped under the setup margin and they have the room
# (flow/scripts/clock_registers_late.tcl). The repair does not run again after it: a second run on
# the tree of 72c58c0 found only the ctrl group's scan input read_word[8]/SI left under its margin
# and swapped five buffers at the root of the clock tree to SLVT for it, which moved the mean
# arrival of both clocks by 10 ps. The step keeps hold at D over the margin, and what it costs at
# the scan inputs is repaired by the ECO on the routed design.
source $::env(PROJECT_DIR)/flow/scripts/clock_registers_late.tcl
delay_late_registers $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) $::env(LATE_CLOCK_BUFFER) \
  $::env(LATE_CLOCK_STEP) $::env(LATE_CLOCK_PORT_LIMIT)
check_placement -verbose

puts "post_cts: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
source $::env(PROJECT_DIR)/flow/scripts/report_port_clocks.tcl
