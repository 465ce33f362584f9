# Timing repair of the strip's placement

# The flow's place_repair_timing stage calls repair_timing with every move, and no setting turns
# pin swap, gate cloning or buffer removal off there. The strip may only resize and buffer, so it
# runs the same steps here and skips the moves that the strip's settings name.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair setup and hold at ideal clocks
estimate_parasitics -placement
set repair_args {}
append_env_var repair_args SKIP_PIN_SWAP -skip_pin_swap 0
append_env_var repair_args SKIP_GATE_CLONING -skip_gate_cloning 0
append_env_var repair_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
puts "repair_placed: repair_timing $repair_args"
repair_timing -repair_tns $::env(TNS_END_PERCENT) {*}$repair_args -verbose

# Legalize the repair
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
