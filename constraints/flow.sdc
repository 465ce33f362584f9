# Isere-SPP flow constraints
source $::env(PROJECT_DIR)/constraints/func.sdc

# Time scan_en as a live input, so that placement and repair also see the shift paths
unset_case_analysis [get_ports scan_en]

# Allow scan_en about the 5 ns that shift mode gives it, counted in core cycles, since it only
# changes between shift and capture
set_multicycle_path -setup -start 6 -from [get_ports scan_en]
set_multicycle_path -hold -start 5 -from [get_ports scan_en]
