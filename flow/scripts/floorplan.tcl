# Macros and pins
source $::env(PROJECT_DIR)/flow/scripts/macros.tcl

# The strip revision takes its pins from the base
if {[info exists ::env(BASE_FLOORPLAN_ODB)]} {
  source $::env(PROJECT_DIR)/flow/scripts/frozen_pins.tcl
} else {
  source $::env(PROJECT_DIR)/flow/scripts/pins.tcl
}
