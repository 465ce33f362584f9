# Isere-SPP strip revision sign-off configuration
include = "signoff/isere_spp.limits.toml"
design = "design.json"
name = "isere_spp_strip-$variant"

[vars]
variant = "strip"
base = "base-eco"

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

[[allow]]
what = "unread_input"
names = ["ev_addr[28]", "ev_addr[29]", "ev_addr[30]", "ev_addr[31]", "ev_addr[32]", "ev_addr[33]", "ev_addr[34]", "ev_addr[35]", "ev_addr[36]", "ev_addr[37]", "ev_addr[38]", "ev_addr[39]"]
reason = "the prefetch and reject tables match an eviction on its line's index A[8:0] and tag A[27:9] (plan, Prefetch and reject tables), so line-address bits 39:28 are not used"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the slave ignores address bits 1:0 (interface, AXI4-Lite transfers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
    "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable register holds its fields in bits 7:0 and a write ignores the bits a register does not have (interface, Registers and AXI4-Lite transfers), so byte lanes 1 to 3 are never written"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0b00) or SLVERR (0b10) and no other response (interface, AXI4-Lite transfers), so bit 0 of each response is always 0"

# The strip starts from the base's netlists. Against the signed base, only sizes and buffers may
# differ in the logic, and the ports and pins stay. The outline, the placement and the clock tree
# are redone, so they are not kept.
[frozen]
start = "build/flow/results/asap7/isere_spp/$base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["ev_valid", "ev_used", "ev_addr*"]
reason = "the eviction pins ev_valid, ev_used and ev_addr keep their order, layer and height but move 9.072 um west with the east edge, so their shapes differ from the base's"

# Outline at 55% starting utilization and the base's height: the frozen netlist's 5,683 um2 of
# cells and 8,100 um2 of macros give a 161.784 by 113.940 um core (18,434 um2) and a 163.944 by
# 116.100 um die (19,034 um2); 1% allowed over
[[goal]]
figure = "die_area_um2"
max = 19224
