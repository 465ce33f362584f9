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
# of 0, and the ctrl registers clock after that mean. func.sdc counts the AXI inputs and rst_ctrl_n
# from the ctrl mean, so the flow saw no hold need on them, and signoff read -68 ps of hold on AXI
# inputs in shift mode at SS (release-8d926b4). The flow has one mode, so once the tree is built
# their minimum moves earlier by the lead of the ctrl mean over the core mean at the slow corner.
#
# The minimum stays counted from the ctrl mean. With both corners loaded, the timer takes the ctrl
# clock's source latency (clk_core through the core tree to the ctrl gate's output) from the slow
# corner in the fast corner as well: in the tree of release-0b159c6 the ctrl mean read 376 ps at the
# slow corner and 346 ps at the fast one, while the core mean fell from 313 to 195 ps. Signoff, which
# loads one corner at a time, read the ctrl mean 63 ps behind the core mean at FF (release-8d926b4).
# A minimum counted from the core mean showed up to -172 ps of hold at the fast corner that is not
# there, and the tree's hold repair of release-0b159c6 left 2,711 ps of hold TNS. Paths from core
# registers and core-timed inputs into ctrl registers keep that false hold in the two-corner
# sessions, and the ECO's one-corner sessions judge them.
set ctrl_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
    s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready rst_ctrl_n}]
#
# With one corner loaded (the ECO's sessions, eco_corner.tcl) nothing is mixed, and the minimum is set
# as shift mode sets it: 0 from a register near the core mean, so that the timer also credits only
# the clock path that the two registers share. Counted from the ctrl mean instead, it got the ctrl
# tree's reconvergence credit: on release-45f8dde's routed design it read -33 ps of hold at SS where
# signoff read -65.3 ps in shift mode.
if {[info exists ::clock_tree_built]} {
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] == 1} {
    set_input_delay {*}$core -min 0 -add_delay $ctrl_inputs
  } else {
    set ctrl_lead [expr {[mean_clock_arrival ctrl slow] - [mean_clock_arrival core slow]}]
    if {$ctrl_lead > 0} {
      set_input_delay {*}$ctrl -min [expr {-$ctrl_lead}] $ctrl_inputs
    }
  }
}
