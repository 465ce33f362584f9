# Isere-SPP scan shift mode

# Clock
create_clock -name scan -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift on, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Every port at half the shift period
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_input_delay {*}$scan -max 5000 [all_inputs -no_clocks]
set_output_delay {*}$scan -min 0 [all_outputs]
set_output_delay {*}$scan -max 5000 [all_outputs]
