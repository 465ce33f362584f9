# Cells and timing of the placed or the routed design

# Read the placed design with estimated parasitics, or the routed one with the flow's extraction
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(TIMING_STAGE)] && $::env(TIMING_STAGE) eq "final"} {
  load_design 6_final.odb 6_final.sdc
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set_propagated_clock [all_clocks]
} else {
  load_design 3_6_place_repair_timing.odb 3_place.sdc
  estimate_parasitics -placement
}

# Cells and area
report_design_area
report_cell_usage

# Worst and total slack over both corners
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Worst endpoints and paths by corner
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
foreach group {core ctrl} {
  report_checks -path_delay max -scenes slow -path_group $group -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -path_group $group -fields {slew cap fanout} -digits 1
}
