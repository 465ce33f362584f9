# Cells and timing of the routed design, with the flow's extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# Cells and area
report_design_area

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
