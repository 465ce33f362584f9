# Clock tree, before the tree is built

# The same setup repair at ideal clocks as the flow's place_repair_timing stage, which make place
# runs on a side branch: the tree then starts from the placement that the floorplan check judged
puts "pre_cts: setup repair at ideal clocks"
estimate_parasitics -placement
set repair_args {}
append_env_var repair_args SKIP_PIN_SWAP -skip_pin_swap 0
append_env_var repair_args SKIP_GATE_CLONING -skip_gate_cloning 0
append_env_var repair_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) {*}$repair_args
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
#
# Clock wires are estimated on M5, where the tree's trunks run, not with the platform's
# average clock resistance (51 ohm/um against M5's 19).
set_wire_rc -clock -layer M5

# The macros' clock pins leave the tree builder, which would otherwise put them on a macro tree
# of their own and clock them apart from their registers. post_cts.tcl hangs each one on the
# register tree's leaf nearest to it. ::macro_clocks keeps {macro pin net} for that.
set ::macro_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} { set clock_pin $iterm }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    error "pre_cts: macro [$inst getName] has no connected clock pin"
  }
  lappend ::macro_clocks [list [$inst getName] [[$clock_pin getMTerm] getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "pre_cts: [llength $::macro_clocks] macro clock pins taken off the tree builder"
