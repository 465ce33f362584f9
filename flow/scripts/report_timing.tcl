# Cells and timing of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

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
}
