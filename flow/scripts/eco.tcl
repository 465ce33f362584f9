# Timing ECO on the routed database

# Read the routed design with the parasitics extracted from it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
# The kit has one set of extraction rules: the same parasitics serve each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set eco_results $::env(ECO_RESULTS_DIR)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

puts "eco: before"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Record every instance and where it stands, to find what the repair changes
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
set block [ord::get_db_block]
set before [eco_snapshot $block]

# Take the fillers out and open the routing for changes
remove_fillers
global_route -start_incremental

# Repair slew and capacitance, then setup and then hold, with the flow's margins. Buffer removal is
# skipped: on the routed database of release-8d926b4 its slew estimate crashed the tool (signal 11 in
# UnbufferMove), and a removed buffer would have its nets routed again anyway.
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize only new and resized cells: hold the others in place
eco_legalize $block $before

# Reroute every net whose pins changed or moved
set changed [lindex [eco_changed $block $before] 1]
puts "eco: [dict size $changed] nets changed"
global_route -end_incremental

# The detailed route then starts again from the global route's guides for every net. With only the
# changed nets taken up, the wires of the others covered the pins of moved cells: on release-45f8dde
# the router stopped on DRT-1231 (u_issue_queue.entry_lines[71]/SI has no access point). A route
# that has not converged leaves little worth keeping, and one pass costs about 16 minutes at 12
# threads.
puts "eco: wires of [eco_take_up [eco_signal_nets $block]] nets taken up for the detailed route"
eco_route $::env(REPORTS_DIR)/7_eco_drc.rpt

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "eco: after, with estimated parasitics on the rerouted nets"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
