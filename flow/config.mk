# Isere-SPP flow settings

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export DESIGN_NAME = isere_spp
export DESIGN_NICKNAME = isere_spp
export PLATFORM = asap7

# Sources as design.json lists them
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Macros
MACRO_MASTERS = fakeram7_256x34 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# Slow and fast corners, each with the macros' view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the hand-off's timing model
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis at the slow corner. LVT comes first, so it gives the flops and clock buffers.
# Without the adder map and the generic ABC pass, synthesis gives faster logic for some more area.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 909

# The issue queue is a register array by design, up to 96 entries
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan: scan netlist and outline, then macros and pins, then the grid.
# The west band is 47.8 um, paid for by the macro channels, which shrink towards a 3.1 um floor
# (doc/plan.rst, Floorplan).
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/pre_floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/post_pdn.tcl
export CORE_UTILIZATION_TARGET = 50
export CORE_ASPECT = 1.5
export WEST_BAND = 47.8
export EAST_RESERVE = 0.06
export SOUTH_PIN_LIMIT = 0.85
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement, timing-driven, with the register file held east of the macro rows
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/pre_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/pre_detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_detail_place.tcl

# Scan: eight chains stitched by location once the cells have their global places
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# Clock tree: LVT buffers, wires estimated on M5 and routed on M4 to M7, macro clock pins hung on
# the register tree after it is built, then the constraints read again and timing repaired
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M4
# Clock nets are split above this slew estimate (ps at SS) and signal nets repaired with this
# margin on the slew limit (percent), both for the estimate's error against the route (doc/plan.rst,
# Clock tree and margins)
export CLOCK_SLEW_LIMIT = 40
export TREE_SLEW_MARGIN = 20

# Timing repair
# Hold margin over the constraints' 8 ps uncertainty. At 10 ps the tree's repair buffered 2,886
# endpoints, 2,081 of which met hold already, and put 2,283 buffers into the full west band
# (runs/release-90b3110.rst). The ECO after routing repairs what extraction shows.
export HOLD_SLACK_MARGIN = 5
# Setup margins for the route's loss after the tree and after an ECO round (doc/plan.rst, Clock tree).
# With 20 ps, release-22ca9d3's ECO route took its first round's worst repaired endpoint from +17.5
# to -3.86 ps, and its second round's from +10.1 to -1.0 ps; the hold margin of 5 ps left one scan
# input at -0.7 ps at FF after the second route (runs/release-22ca9d3.rst).
export SETUP_SLACK_MARGIN = 40
# Useful skew after the tree's repair (flow/scripts/clock_registers_late.tcl): a register still under
# the setup margin is clocked behind a buffer of its own where its launched paths and hold have the
# room for the step (ps at SS, the buffer's delay with margin), and a register on a port path only
# while it ends at most the limit (ps) after the clock's mean, within signoff's 45.45 ps window
# less the 16 ps that the route moved those arrivals from the tree's estimate in release-22ca9d3.
export LATE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export LATE_CLOCK_STEP = 30
export LATE_CLOCK_PORT_LIMIT = 25
export ECO_SETUP_MARGIN = 30
# The ECO's slow sessions clock registers later where their setup repair stops under its margin
# (flow/scripts/eco_late_registers.tcl), with the tree stage's buffer and step. A register on a port
# path may end at most ECO_LATE_PORT_LIMIT ps after the clock's mean: the session reads the arrivals
# from the route's extraction, so the 16 ps that the route moved them from the tree's estimate
# (LATE_CLOCK_PORT_LIMIT) no longer applies, and 10 ps of signoff's 45.45 ps window stay for the
# step's own net and the later rounds. On release-bd7f178's tree, read at SS alone, head[0] to
# head[7] sat 0.4 to 1.4 ps after the mean, so that the tree's limit kept them where they were.
export ECO_LATE_CLOCK = 1
export ECO_LATE_PORT_LIMIT = 35
export ECO_HOLD_MARGIN = 10
# The fast session repairs hold to ECO_GUARD_HOLD_MARGIN on the paths that the slow session left
# within ECO_GUARD_SLACK of setup at SS, and to ECO_HOLD_MARGIN elsewhere (flow/scripts/eco_corner.tcl).
# Two BUFx2 cost about 50 ps at SS; release-72c58c0's last fast session broke setup at SS by 113 ps on
# a path that the slow session had left at +18.5 ps.
export ECO_GUARD_SLACK = 60
export ECO_GUARD_HOLD_MARGIN = 5
# Slew margin of the ECO's repair (percent of the limit). The route after release-22ca9d3's first
# round put 26 pins at SS up to 4.3% over the limit that its repair, without a margin, had left them
# under (runs/release-22ca9d3.rst).
export ECO_SLEW_MARGIN = 10
# The fast session splits signal nets whose loads read over this slew (ps, the Liberty limit of the
# kit's cells) on the extraction (flow/scripts/split_signal_nets.tcl).
export ECO_SIGNAL_SLEW = 320

# Routing: signals on M2 to M7, M8 and M9 for power only
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
# Up to 50 extra rounds against overflow. The tree's database of run w48 needed 23 of the stock 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
# No timing repair at global route: with global-route parasitics each repeater that repair_design
# inserts has the router re-route its nets, and on a clean run that repair had not ended after
# 43 minutes (runs/release-0b9fbfd.rst). The tree's repair holds timing until routing, and the ECO
# stage (make eco) repairs what extraction of the routed design shows.
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The router takes the index of its last pass, which counts from 0
ifneq ($(ROUTE_ITERATIONS),)
export DETAILED_ROUTE_END_ITERATION = $(shell expr $(ROUTE_ITERATIONS) - 1)
endif

# Final report and GDS. The fakeram macros have no layout in the kit, so the merge leaves them empty.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/pre_final_report.tcl
export GDS_ALLOW_EMPTY = fakeram.*

# Reports. make timing-place stands in for the stock metrics, which cost half a minute a stage.
export SKIP_REPORT_METRICS = 1

# Strip revision: the base's stitched scan netlist in a core narrowed to 55% starting utilization
# at the base's height, with the base's pins (doc/plan.rst, Strip revision). make strip-inputs
# copies the base's files, and make place VARIANT=strip runs it.
ifneq ($(filter strip%,$(FLOW_VARIANT)),)

# Floorplan without the scan swap, which the base did, and without the east reserve. The outline
# keeps the base's height and narrows to this starting utilization.
export STRIP_UTILIZATION = 55
export EAST_RESERVE = 0
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/outline.tcl
export SCAN_NETLIST_ODB = $(RESULTS_DIR)/1_3_scan.odb
export BASE_FLOORPLAN_ODB = $(RESULTS_DIR)/base_floorplan.odb

# The base laid one tie cell per load and buffered the ports, and the netlist keeps both
export SKIP_REPAIR_TIE_FANOUT = 1
export DONT_BUFFER_PORTS = 1

# Placement keeps the frozen buffers and leaves the chains as stitched
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/hold_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/release_buffers.tcl
# Room along the west edge for the tree's and hold repair's buffers (flow/scripts/pin_band.tcl)
export PIN_BAND_WIDTH ?= 10
export PIN_BAND_DENSITY ?= 0.5

# Repair only resizes and buffers, in every stage:
#   SKIP_PIN_SWAP, SKIP_GATE_CLONING and SKIP_BUFFER_REMOVAL reach repair_timing at the floorplan,
#   the tree and the global route, and the project's own repair at placement and before the tree;
#   REMOVE_ABC_BUFFERS off keeps remove_buffers out of the floorplan;
#   SWAP_ARITH_OPERATORS empty keeps the adders and multipliers as synthesized (floorplan, resize);
#   CLUSTER_FLOPS off keeps the flops single (global placement).
# The flow has no other restructuring step. Global placement calls remove_buffers whenever it is
# timing-driven, so hold_buffers.tcl marks the buffers' nets dont-touch for it.
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1
export SKIP_BUFFER_REMOVAL = 1
export REMOVE_ABC_BUFFERS = 0
export SWAP_ARITH_OPERATORS =
export CLUSTER_FLOPS = 0

# Since the strip may not remove buffers, the ECO's slow session takes a branch of a buffer tree that
# doubles back by more than this (um) on a setup path to the tree's root through a new buffer
# (flow/scripts/reroot_buffers.tcl). The branch trades the old buffer's delay for the new one's, so it
# gains about the detour's wire, a few picoseconds under 20 um.
export ECO_REROOT_DETOUR = 20
export ECO_REROOT_BUFFER = BUFx6f_ASAP7_75t_SL
endif
