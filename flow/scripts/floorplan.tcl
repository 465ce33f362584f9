# Macros and pins
source $::env(PROJECT_DIR)/flow/scripts/macros.tcl
source $::env(PROJECT_DIR)/flow/scripts/pins.tcl
