# Worst setup and hold slack of each port group, for the integration notes
#
# Reads what a signoff run left in its output folder (SIGNOFF_DIR): the Liberty list of its
# functional-mode timing session at CORNER, its final database and that corner's extraction, then
# constraints/func.sdc, and prints one line per port group and path type:
#   PORT <group> <max|min> <slack ps> <startpoint> -> <endpoint>
# One corner a session, as signoff times them. A group with no timed path prints 'none'.
set here $::env(SIGNOFF_DIR)/timing/func/$::env(CORNER)
set src [open $here/sta.tcl]
set text [read $src]
close $src
if {![regexp {set ::so::libs \[list ([^\n]*)\]} $text -> libs]} {
  error "port_slacks: no Liberty list in $here/sta.tcl"
}
suppress_message STA 1212
foreach lib [string map {"\"" ""} $libs] { read_liberty $lib }
read_db $::env(SIGNOFF_DIR)/layout/final.odb
set spef $::env(SIGNOFF_DIR)/parasitics/$::env(CORNER).spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The groups of the constraints and of the integration notes' port budget table
set groups {
  west_inputs {acc_valid acc_addr* acc_pc* acc_core* acc_hit acc_prefetched pf_ready}
  west_outputs {pf_valid pf_addr* pf_low pf_core*}
  east_inputs {ev_valid ev_addr* ev_used}
  axi_inputs {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
              s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}
  axi_outputs {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
               s_axi_rdata* s_axi_rresp*}
  core_controls {clk_ctrl_en rst_core_n scan_in*}
  scan_outputs {scan_out*}
  rst_ctrl_n {rst_ctrl_n}
}
foreach {name patterns} $groups {
  set ports [get_ports $patterns]
  foreach type {max min} {
    if {[string match *outputs $name]} {
      set paths [find_timing_paths -to $ports -path_delay $type -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $ports -path_delay $type -group_path_count 1]
    }
    if {![llength $paths]} {
      puts "PORT $name $type none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "PORT %s %s %.1f %s -> %s" $name $type [expr {[$path slack] * 1e12}] \
      [get_full_name [lindex [[$path path] pins] end]] [get_full_name [$path pin]]]
  }
}
