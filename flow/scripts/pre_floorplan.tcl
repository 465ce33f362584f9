# Scan netlist and outline
source $::env(PROJECT_DIR)/flow/scripts/scan_replace.tcl
write_db $::env(RESULTS_DIR)/1_3_scan.odb
source $::env(PROJECT_DIR)/flow/scripts/outline.tcl
