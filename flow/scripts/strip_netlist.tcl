# Strip netlist from the base's stitched scan netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_scan_stitched.v 1_2_yosys.sdc
set block [ord::get_db_block]

# Drop the base's tap cells, which came along in the netlist. The strip lays its own rows and taps.
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    odb::dbInst_destroy $inst
    incr taps
  }
}

# Check that the chains of the base are all there
set chains [open $::env(RESULTS_DIR)/scan_chains.json]
set chain_text [read $chains]
close $chains
set missing 0
set cells 0
foreach {- name} [regexp -all -inline {"inst": "([^"]+)"} $chain_text] {
  incr cells
  if {[$block findInst [string map {\[ \\[ \] \\]} $name]] eq "NULL"} {
    puts "strip_netlist: chain cell $name is not in the netlist"
    incr missing
  }
}
if {$missing || !$cells} {
  error "strip_netlist: $missing of $cells chain cells missing"
}
puts "strip_netlist: [llength [$block getInsts]] cells, $taps tap cells dropped, $cells chain cells found"

orfs_write_db $::env(RESULTS_DIR)/1_synth.odb
orfs_write_sdc $::env(RESULTS_DIR)/1_synth.sdc
