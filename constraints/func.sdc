# Isere-SPP functional mode

# Clocks
create_clock -name core -period 909 [get_ports clk_core]

# ctrl is clk_core passed by the ctrl clock gate on alternate cycles, as clk_ctrl_en asks
create_generated_clock -name ctrl -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_ctrl_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core]
set ctrl [at_mean_arrival ctrl]

# West access port and prefetch port
set west_inputs [get_ports {acc_valid acc_addr* acc_pc* acc_core* acc_hit acc_prefetched pf_ready}]
set west_outputs [get_ports {pf_valid pf_addr* pf_low pf_core*}]
set_input_delay {*}$core -min 0 $west_inputs
set_input_delay {*}$core -max 590 $west_inputs
set_output_delay {*}$core -min 0 $west_outputs
set_output_delay {*}$core -max 590 $west_outputs

# East eviction port
set east_inputs [get_ports {ev_valid ev_addr* ev_used}]
set_input_delay {*}$core -min 0 $east_inputs
set_input_delay {*}$core -max 410 $east_inputs

# South AXI4-Lite slave on ctrl
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
    s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
    s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$ctrl -min 0 $axi_inputs
set_input_delay {*}$ctrl -max 730 $axi_inputs
set_output_delay {*}$ctrl -min 0 $axi_outputs
set_output_delay {*}$ctrl -max 730 $axi_outputs

# South control and scan ports at 65% of their clock
set core_controls [get_ports {clk_ctrl_en rst_core_n scan_en scan_in*}]
set_input_delay {*}$core -min 0 $core_controls
set_input_delay {*}$core -max 591 $core_controls
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 591 [get_ports scan_out*]
set_input_delay {*}$ctrl -min 0 [get_ports rst_ctrl_n]
set_input_delay {*}$ctrl -max 1182 [get_ports rst_ctrl_n]
