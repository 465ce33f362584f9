# Static IR drop of the placed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Spread an assumed 50 mW of cell power over the cells by area, since no
# workload trace of the placed netlist exists yet and the timer's own power
# reads NaN with the fakeram views loaded.
set cell_power 50.0e-3
set cell_area 0.0
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
foreach inst $cells {
  set master [$inst getMaster]
  set_pdnsim_inst_power -inst [$inst getName] \
    -power [expr {$cell_power * [$master getWidth] * [$master getHeight] / $cell_area}]
}

# Macro power as the specification gives it
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3
  } elseif {[string match fakeram7_* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3
  }
}

# Analyse each rail, fed from its M9 pins
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $::env(REPORTS_DIR)/ir_$net.rpt
}
