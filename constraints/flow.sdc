# Isere-SPP flow constraints
source $::env(PROJECT_DIR)/constraints/func.sdc

# Time scan_en as a live input, so that placement and repair also see the shift paths
unset_case_analysis [get_ports scan_en]

# Allow scan_en about the 5 ns that shift mode gives it, counted in core cycles, since it only
# changes between shift and capture
set_multicycle_path -setup -start 6 -from [get_ports scan_en]
set_multicycle_path -hold -start 5 -from [get_ports scan_en]

# The scan inputs of the flops keep the core period. With scan_en held at 0 their paths carry no
# data, but func.sdc does not mark them, so sign-off times them in func mode at the core clock as
# any other path. They used to have the shift clock's 10 ns here, which hid the path from scan_in[7]
# to the first register of its chain, 115 um east, from repair: signoff read -335 ps on it in func
# mode at SS (release-8d926b4).

# Shift mode (shift.sdc) counts every input from the mean arrival of its one clock, with a minimum
# of 0, and the ctrl registers clock about 100 ps after that mean. func.sdc counts the AXI inputs
# and rst_ctrl_n from the ctrl mean, so the flow saw no hold need on them, and signoff read -68 ps
# of hold on AXI inputs in shift mode at SS (release-8d926b4). The flow has one mode, so the same
# minimum from the core mean is added here; it sets no maximum, so setup is as in func.sdc.
set_input_delay {*}$core -min 0 -add_delay [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid
    s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready rst_ctrl_n}]
