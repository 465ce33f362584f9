# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over core and macros. With 50 mW in the cells and 37 mW in the macros, M5 at 2.7 and M7
# at 10.8 gave the placed design 1.5% of static drop on VDD, against 2.4% with M5 at 5.4 and M7 at
# 21.6. M5 is at 5.4 here: each M5 strap takes a via stack from every M2 rail, whose M4 pads cut
# the horizontal tracks, and at 2.7 the global route of the tree's database did not converge in
# 50 rounds. With every other M5 strap taken out, the same database converged in 17.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4

# M8 and M9 carry only power
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.7

# Vias. V6 and V8 arrays are spread to keep the cut spacing that the DRC deck asks for.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids sized from each macro's current at 0.63 V.
# An M5 strap takes at most 2 mA, which keeps its V4 and V5 drops under 1 mV.
# An M7 strap takes at most 4 mA, which keeps its drop between M8 straps under 1 mV.
set macro_power {fakeram_256x64 3.0 fakeram7_256x32 2.0 fakeram7_256x34 2.0}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set current [expr {[dict get $macro_power [$master getName]] / 0.63}]
  set m5_straps [expr {int(ceil($current / 2.0))}]
  set m7_straps [expr {int(ceil($current / 4.0))}]
  set width [expr {double([$master getWidth]) / $dbu}]
  set name grid_[$inst getId]

  # Centre each VDD and VSS pair in its share of the macro width
  set m5_pitch [format %.3f [expr {$width / $m5_straps}]]
  set m5_offset [format %.3f [expr {$m5_pitch / 2 - (2 * 0.12 + 0.072) / 2}]]
  set m7_pitch [format %.3f [expr {$width / $m7_straps}]]
  set m7_offset [format %.3f [expr {$m7_pitch / 2 - (3 * 0.544) / 2}]]

  # pdngen reads instance names as regular expressions, so anchor and escape this one
  set pattern "^[string map {. \\. [ \\[ ] \\]} [$inst getName]]\$"
  define_pdn_grid -name $name -macro -instances $pattern -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}
