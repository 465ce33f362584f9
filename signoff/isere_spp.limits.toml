# Isere-SPP prefetcher slice: limits from the specification
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctrl"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West: access in from the tag pipeline, prefetch out to the miss queue
[[timing.port]]
name = "acc_*"
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East: eviction notices from the data-array controller
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# South: AXI4-Lite on the ctrl clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets, clock enable and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput, from the workload run of the testbench
[[goal]]
figure = "bench_accesses_per_cycle"
min = 0.5

[[goal]]
figure = "bench_evaluations_per_access"
min = 2.0

# Outline at 50% starting utilization: the frozen netlist's 5,683 um2 of cells and 8,100 um2 of
# macros give a 19,467 um2 core and a 20,087 um2 die; 1% allowed over
[[goal]]
figure = "die_area_um2"
max = 20300

# Macro power for the drop analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 2.0
fakeram7_256x34 = 2.0
