# Isere-SPP flow constraints
source $::env(PROJECT_DIR)/constraints/func.sdc

# Time scan_en as a live input, so that placement and repair also see the shift paths
unset_case_analysis [get_ports scan_en]

# Allow scan_en about the 5 ns that shift mode gives it, counted in core cycles, since it only
# changes between shift and capture
set_multicycle_path -setup -start 6 -from [get_ports scan_en]
set_multicycle_path -hold -start 5 -from [get_ports scan_en]

# Give the scan inputs of the flops the 10 ns of the shift clock, counted in core cycles. SE selects
# SI only with scan_en at 1, which func.sdc holds at 0 and shift.sdc times at the shift period, so
# these paths never run at the core clock. Hold stays at the same edge, so the flow repairs it.
set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == SI"]
if {[llength $scan_inputs]} {
  set_multicycle_path -setup -end 11 -to $scan_inputs
  set_multicycle_path -hold -end 10 -to $scan_inputs
}
