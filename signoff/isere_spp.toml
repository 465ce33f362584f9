# Isere-SPP sign-off configuration
include = "signoff/isere_spp.limits.toml"
design = "design.json"
name = "isere_spp-$variant"

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/isere_spp/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/isere_spp/$variant/6_final.odb"
gds = "build/flow/results/asap7/isere_spp/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched in the layout"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits carry no meaning for this register file, which grants every access"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hand each scan chain over from the ctrl clock gate's registers to core registers"
