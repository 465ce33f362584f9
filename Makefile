# Isere-SPP build

FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
OUTLINE = $(if $(filter strip%,$(VARIANT)),strip,base)
NUM_CORES ?= 8
PYTHON_EXE ?= python3
export TMPDIR := /tmp

# The platform sets DONT_USE_CELLS itself, so the list is given on make's command line.
# DFFHQx4 is barred because it has no scan twin. The weak xp cells stay barred, except the HB delay
# cells, which give hold repair more delay per cell than buffers do.
DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4*

FLOW_WORK = $(CURDIR)/build/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$(VARIANT) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)
RESULTS = $(FLOW_WORK)/results/asap7/isere_spp/$(VARIANT)

.PHONY: synth floorplan place cts route gds
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Placement ends with the flow's setup repair on the legal placement. The flow's clock tree reads
# 3_place.odb, which it copies from the placement before that repair, so the repaired database
# takes its place (with its own date, so that the tree is not built again when nothing changed).
PLACED = $(RESULTS)/3_6_place_repair_timing.odb
ifeq ($(OUTLINE),base)
place:
	$(ORFS) place
	$(ORFS) place_repair_timing
	cmp -s $(PLACED) $(RESULTS)/3_place.odb || cp -p $(PLACED) $(RESULTS)/3_place.odb

# Clock tree, routing and GDS from the placement
cts: place
	$(ORFS) cts
else
# The strip starts from the base's files, so its stages, routing and GDS included, run without the
# flow's dependency check, which would synthesize again. Its setup repair skips the moves that the
# strip may not make.
place: strip-inputs
	$(ORFS) do-floorplan
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/repair_placed.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cmp -s $(PLACED) $(RESULTS)/3_place.odb || cp -p $(PLACED) $(RESULTS)/3_place.odb

# The tree starts from the strip's placement, which is made once in a build: make place VARIANT=strip
# makes it again.
cts: $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/3_place.odb:
	$(MAKE) place VARIANT=$(VARIANT)
endif

# Detailed-route passes, the flow's own limit unless given. The router stops there with what
# violations remain, and the ECO's route takes the same limit.
export ROUTE_ITERATIONS
route: cts
	$(ORFS) $(if $(filter strip,$(OUTLINE)),do-route,route)

gds: route
	$(ORFS) $(if $(filter strip,$(OUTLINE)),do-finish do-gds,finish)

# Strip revision inputs: the base's synthesized netlist, scan netlist, stitched netlist and chain
# order, and its floorplan for the pins, from the base's results (STRIP_BASE)
STRIP_BASE ?= $(FLOW_WORK)/results/asap7/isere_spp/base
.PHONY: strip-inputs
strip-inputs:
	$(if $(filter $(FLOW_WORK)/results/asap7/isere_spp/base,$(STRIP_BASE)),$(MAKE) place VARIANT=base)
	mkdir -p $(RESULTS)
	cp -p $(addprefix $(STRIP_BASE)/,1_2_yosys.v 1_2_yosys.sdc 1_3_scan.odb 3_3_scan_stitched.v scan_chains.json) $(RESULTS)/
	cp -p $(STRIP_BASE)/2_1_floorplan.odb $(RESULTS)/base_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/strip_netlist.tcl RUN_LOG_NAME_STEM=1_strip_netlist

# Timing ECO on the routed database, as a variant of its own, in rounds of one session a corner
# (flow/scripts/eco_corner.tcl). Each session reads the round's extraction with only its corner
# loaded, as signoff does, and repairs there. The slow session splits clock nets over 55 ps at SS
# and repairs slew, setup and hold; the fast one repairs hold, then routes the design again and
# extracts the result, once for both, since a route after an ECO costs about a whole detailed route
# (runs/eco-corner.rst). A round in which neither session changes anything ends the ECO, and so does
# round ECO_ROUNDS. The base takes three. In release-b61e713 its second round's route left setup at
# +19.8 ps at SS and hold at +5.3 ps at FF in signoff, and 10 D pins of the issue queue's entry lines
# over the slew limit at FF only (worst 0.3232 ns), on a net that the round's slow session had
# buffered at SS, where the route left it at 0.313 ns; the third round's fast session splits that
# net on the route's extraction at FF (flow/scripts/split_signal_nets.tcl). Each round costs about
# half an hour at eight threads. The flow's final report and GDS then follow on the variant, with
# the route's constraints.
ECO_VARIANT = $(VARIANT)-eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/isere_spp/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/isere_spp/$(ECO_VARIANT)
# The strip takes no round: each of its ECO routes was stopped unconverged after hours (the last at
# 1,429 violations after 26 passes, runs/strip-reroot.rst), so its sign-off reads the flow's route
# and its misses stand in signoff/pending.
ECO_ROUNDS ?= $(if $(filter strip,$(OUTLINE)),0,3)
# ECO_FROM=N takes the ECO up again after its round N, from 7_eco_N.odb, without starting over;
# since each round repeats exactly at a fixed thread count, the result is that of a whole run.
ECO_FROM ?= 0
# The fast session takes up every net and routes from the guides. Routing only the changed nets and
# those over the changed cells cost as much, and in closure-67587c7 it stopped on a pin without
# access (DRT-1231) and, started again in the same session, ended with 2,356 violations.
# ECO_ROUTE = changed selects it.
ECO_ROUTE ?= all
ECO_CORNER = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=$(ECO_VARIANT) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_corner.tcl
.PHONY: eco
eco:
ifeq ($(ECO_FROM),0)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_3_scan.odb $(RESULTS)/scan_chains.json $(ECO_RESULTS)/
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/7_eco_0.odb
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/7_eco_0.spef
	$(if $(filter strip,$(OUTLINE)),cp $(RESULTS)/base_floorplan.odb $(ECO_RESULTS)/)
endif
	@last=$(ECO_FROM); \
	for round in $$(seq $$(($(ECO_FROM) + 1)) $(ECO_ROUNDS)); do \
	  echo "make eco: round $$round"; \
	  ECO_INPUT=$(ECO_RESULTS)/7_eco_$$last.odb ECO_OUTPUT=$(ECO_RESULTS)/7_eco_$${round}_slow.odb \
	    ECO_SETUP=1 ECO_CLOCK_SLEW=55 ECO_SESSION_ROUTE=none $(ECO_CORNER) CORNERS=slow RUN_LOG_NAME_STEM=7_eco_$${round}_slow || exit 1; \
	  ECO_INPUT=$(ECO_RESULTS)/7_eco_$${round}_slow.odb ECO_OUTPUT=$(ECO_RESULTS)/7_eco_$$round.odb \
	    ECO_SESSION_ROUTE=$(ECO_ROUTE) $(ECO_CORNER) CORNERS=fast RUN_LOG_NAME_STEM=7_eco_$${round}_fast || exit 1; \
	  last=$$round; \
	  if grep -qE "^eco_corner: nothing (to repair|changed)" $(ECO_LOGS)/7_eco_$${round}_slow.log && \
	     grep -qE "^eco_corner: nothing (to repair|changed)" $(ECO_LOGS)/7_eco_$${round}_fast.log; then break; fi; \
	done; \
	cp $(ECO_RESULTS)/7_eco_$$last.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  FLOW_VARIANT=$(ECO_VARIANT) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	  do-6_report do-gds

# Hand-off views of the signed design: GDS, abstract, a timing model and a parasitics file for each
# corner (the kit has one set of extraction rules, so the three files hold one extraction), the
# synthesized and final netlists, constraints by mode, the sign-off configuration, pin order and
# macro placement
VIEWS_VARIANT ?= $(VARIANT)-eco
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/isere_spp/$(VIEWS_VARIANT)
VIEWS_DIR = $(CURDIR)/build/handoff/$(VIEWS_VARIANT)
.PHONY: views
views:
	mkdir -p $(VIEWS_DIR)
	cp constraints/func.sdc $(VIEWS_RESULTS)/7_views.sdc
	for corner in slow typ fast; do \
	  VIEWS_DIR=$(VIEWS_DIR) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    FLOW_VARIANT=$(VIEWS_VARIANT) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	    CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/isere_spp.gds
	cp $(VIEWS_RESULTS)/1_2_yosys.v $(VIEWS_DIR)/isere_spp_synth.v
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/isere_spp.v
	for corner in SS TT FF; do cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/isere_spp_$$corner.spef; done
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	cp $(SIGNOFF_CONFIG) signoff/isere_spp.limits.toml $(VIEWS_DIR)/

# Worst setup and hold slack of each port group at SS, TT and FF, on what the signoff run of make
# signoff left for this revision (build/signoff/full-VARIANT), into the check folder
.PHONY: port-slacks
port-slacks:
	mkdir -p $(CHECK_DIR)
	for corner in SS TT FF; do \
	  SIGNOFF_DIR=$(SIGNOFF_OUT)/full-$(OUTLINE) CORNER=$$corner openroad -no_splash -exit scripts/port_slacks.tcl \
	    > $(CHECK_DIR)/port_slacks_$$corner.log 2>&1 || exit 1; \
	  grep "^PORT" $(CHECK_DIR)/port_slacks_$$corner.log | sed "s/^/$$corner /"; \
	done | tee $(CHECK_DIR)/port_slacks.txt
	test $$(grep -c "^.. PORT" $(CHECK_DIR)/port_slacks.txt) -eq 48

# Cells and timing of the placed design, into the flow's log folder
.PHONY: timing-place timing-final ir-place
timing-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_timing

timing-final:
	TIMING_STAGE=final $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=6_timing

ir-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ir_placed.tcl RUN_LOG_NAME_STEM=3_ir

# Floorplan and scan check on the placed design. The strip's pins and chains are checked against the
# base's.
orfs_var = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
CHECK_ENV = SCAN_ODB=$(RESULTS)/1_3_scan.odb VARIANT=$(OUTLINE) \
	MIN_ROUTING_LAYER=$(call orfs_var,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call orfs_var,MAX_ROUTING_LAYER) \
	$(if $(filter strip,$(OUTLINE)),BASE_FLOORPLAN_ODB=$(RESULTS)/base_floorplan.odb SCAN_CHAINS=$(RESULTS)/scan_chains.json)
CHECK_DIR = $(FLOW_WORK)/checks/$(VARIANT)

.PHONY: west-band
west-band:
	PLACED_ODB=$(PLACED) WEST_BAND=$(call orfs_var,WEST_BAND) openroad -exit -no_splash scripts/report_west_band.tcl

.PHONY: check-floorplan test-check-floorplan
check-floorplan:
	PLACED_ODB=$(PLACED) $(CHECK_ENV) openroad -exit -no_splash scripts/check_floorplan.tcl

# Each planted fault must fail its own item of the check
FLOORPLAN_FAULTS = north_pin:pins:north south_pin_east:pins:sides macro_facing_macro:macros:pins_facing_logic \
	macro_off_track:macros:pins_on_tracks \
	cell_in_keepout:macros:keepout plain_flop:scan:flops wire_on_m8:routing:wires \
	skipped_flop:scan:chains missing_lockup:scan:chains \
	$(if $(filter strip,$(OUTLINE)),east_pins_swapped:pins:east_order west_pin_moved:pins:base chain_reordered:scan:order)
test-check-floorplan:
	mkdir -p $(CHECK_DIR)
	@for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry#*:}; \
	  PLACED_ODB=$(PLACED) FAULT=$$fault FAULT_ODB=$(CHECK_DIR)/$$fault.odb \
	    openroad -exit -no_splash tests/cases/floorplan_faults.tcl > $(CHECK_DIR)/$$fault.log 2>&1 || \
	    { echo "test-check-floorplan: could not plant $$fault"; exit 1; }; \
	  if PLACED_ODB=$(CHECK_DIR)/$$fault.odb $(CHECK_ENV) openroad -exit -no_splash scripts/check_floorplan.tcl \
	      >> $(CHECK_DIR)/$$fault.log 2>&1; then \
	    echo "test-check-floorplan: $$fault passed the check"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item:" $(CHECK_DIR)/$$fault.log || \
	    { echo "test-check-floorplan: $$fault did not fail $$item"; exit 1; }; \
	  echo "test-check-floorplan: $$fault fails $$item as it should"; \
	done

# Layout picture of the placed design
IMAGE_DIR = $(FLOW_WORK)/images
.PHONY: image
image:
	mkdir -p $(IMAGE_DIR)
	echo 'read_db $(PLACED); write_def $(IMAGE_DIR)/$(VARIANT)_place.def' | openroad -exit -no_splash
	IMAGE_LEFS="$(call orfs_var,TECH_LEF) $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS)" \
	  $(PYTHON_EXE) flow/scripts/layout_image.py $(IMAGE_DIR)/$(VARIANT)_place.def $(IMAGE_DIR)/$(VARIANT)_place.png

# Layout picture of a routed design (ROUTED_DEF, default the variant's final DEF), with its wires
ROUTED_DEF ?= $(RESULTS)/6_final.def
.PHONY: routed-image
routed-image:
	mkdir -p $(IMAGE_DIR)
	IMAGE_WIRES="M2 M3 M4 M5 M6 M7" \
	IMAGE_LEFS="$(call orfs_var,TECH_LEF) $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS)" \
	  $(PYTHON_EXE) flow/scripts/layout_image.py $(ROUTED_DEF) $(IMAGE_DIR)/$(VARIANT)_routed.png

# Wire demand map of a database (DEMAND_ODB, default the clock tree's), drawn over its layout
DEMAND_ODB ?= $(RESULTS)/4_cts.odb
.PHONY: demand-image
demand-image:
	mkdir -p $(IMAGE_DIR)
	DEMAND_ODB=$(DEMAND_ODB) DEMAND_CSV=$(IMAGE_DIR)/$(VARIANT)_demand.csv \
	  openroad -exit -no_splash scripts/report_wire_demand.tcl | tee $(IMAGE_DIR)/$(VARIANT)_demand.log
	echo 'read_db $(DEMAND_ODB); write_def $(IMAGE_DIR)/$(VARIANT)_demand.def' | openroad -exit -no_splash
	DEMAND_TRACKS=$$(sed -n 's/.*tracks per um: \([0-9.]*\) horizontal.*/\1/p' $(IMAGE_DIR)/$(VARIANT)_demand.log) \
	IMAGE_LEFS="$(call orfs_var,TECH_LEF) $(call orfs_var,SC_LEF) $(call orfs_var,ADDITIONAL_LEFS)" \
	  $(PYTHON_EXE) flow/scripts/layout_image.py $(IMAGE_DIR)/$(VARIANT)_demand.def $(IMAGE_DIR)/$(VARIANT)_demand.png \
	  $(IMAGE_DIR)/$(VARIANT)_demand.csv

# Detailed-route violations per 10 um bin, from the router's report of an iteration
# (DETAILED_ROUTE_ARGS with -drc_report_iter_step) or of its end
DRC_REPORT ?= $(FLOW_WORK)/reports/asap7/isere_spp/$(VARIANT)/5_route_drc.rpt
.PHONY: drc-map
drc-map:
	python3 scripts/drc_map.py $(DRC_REPORT) --layers M2 M3 M4

# Worst setup and hold path of each mode and corner, from a signoff run's timing reports
SIGNOFF_TIMING ?= $(CURDIR)/build/signoff/full-$(VARIANT)/timing
.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_TIMING)

# Breakdown of the failing setup paths of a signed design, one session a corner, against signoff's
# own slacks (SIGNOFF_TIMING), into a table of clock, macro, wire and logic delay
BREAKDOWN_DIR = $(FLOW_WORK)/setup-breakdown/$(VARIANT)
.PHONY: setup-breakdown
setup-breakdown:
	mkdir -p $(BREAKDOWN_DIR)
	for corner in slow fast; do \
	  macros=""; \
	  if [ -f $(BREAKDOWN_DIR)/reports/slow/macro_paths.txt ]; then \
	    macros=$$(sed -n 's/^into \(.*\), max$$/\1/p' $(BREAKDOWN_DIR)/reports/slow/macro_paths.txt | tr '\n' ' '); \
	  fi; \
	  ECO_INPUT=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef DIAG_OUTPUT=$(BREAKDOWN_DIR)/reports \
	    DIAG_MACROS="$$macros" DIAG_ENDPOINTS=$(BREAKDOWN_DIR)/reports/slow/summary.txt \
	    $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/scripts/setup_paths.tcl RUN_LOG_NAME_STEM=setup_paths_$$corner || exit 1; \
	done
	python3 scripts/setup_table.py $(BREAKDOWN_DIR)/reports $(SIGNOFF_TIMING)/func/SS/sta.tsv $(BREAKDOWN_DIR)/tables.rst

# Continuous integration: function, then the flow through placement with its checks
SIGNOFF_OUT = $(CURDIR)/build/signoff
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) ci-function
	$(MAKE) ci-flow

ci-function:
	signoff run signoff/isere_spp.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci-function -j $(NUM_CORES)

SIGNOFF_CONFIG = $(if $(filter strip,$(OUTLINE)),signoff/isere_spp_strip.toml,signoff/isere_spp.toml)
ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $(PLACED) \
	  --out $(SIGNOFF_OUT)/ci-early-$(VARIANT) -j $(NUM_CORES)

# Final design: SLVT share, and the floorplan and scan check on the routed database
FINAL = $(RESULTS)/6_final.odb
.PHONY: check-final
check-final:
	mkdir -p $(CHECK_DIR)
	FINAL_ODB=$(FINAL) openroad -exit -no_splash scripts/check_final.tcl
	PLACED_ODB=$(FINAL) $(CHECK_ENV) openroad -exit -no_splash scripts/check_floorplan.tcl

# A database with 40% of its cells swapped to SLVT must fail the final check
.PHONY: test-check-final
test-check-final:
	mkdir -p $(CHECK_DIR)
	FINAL_ODB=$(FINAL) FAULT_ODB=$(CHECK_DIR)/slvt_fault.odb openroad -exit -no_splash tests/cases/slvt_fault.tcl
	@if FINAL_ODB=$(CHECK_DIR)/slvt_fault.odb openroad -exit -no_splash scripts/check_final.tcl \
	    > $(CHECK_DIR)/slvt_fault.log 2>&1; then \
	  echo "test-check-final: the SLVT fault passed the check"; exit 1; \
	fi
	grep -q "^FAIL cells:slvt:" $(CHECK_DIR)/slvt_fault.log
	@echo "test-check-final: the SLVT fault fails cells:slvt as it should"

# Sign-off of both revisions, the base first, since the strip starts from the base's netlists and
# placement and its sign-off compares it with the base's signed database. REVISIONS=strip signs one.
# For each: the flow to GDS and its timing ECO, the signoff command on every check in both modes
# for the ECO's design, the project's own checks, then the hand-off views. Every step runs, and the
# target fails if any of them failed.
REVISIONS ?= base strip
SIGNED = $(ECO_VARIANT)
SIGNED_RESULTS = $(FLOW_WORK)/results/asap7/isere_spp/$(SIGNED)
.PHONY: signoff signoff-revision
signoff:
	@status=0; \
	for revision in $(REVISIONS); do $(MAKE) signoff-revision VARIANT=$$revision || status=1; done; \
	if [ $$status -ne 0 ]; then echo "make signoff: a revision failed, see above"; fi; \
	exit $$status

signoff-revision:
	$(MAKE) gds
	$(MAKE) eco
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNED) --out $(SIGNOFF_OUT)/full-$(VARIANT) \
	  -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-final VARIANT=$(SIGNED) || status=1; \
	$(MAKE) test-check-final VARIANT=$(SIGNED) || status=1; \
	$(MAKE) scan-sim VARIANT=$(SIGNED) NETLIST=$(SIGNED_RESULTS)/6_final.v \
	  CHAINS=$(SIGNED_RESULTS)/scan_chains.json || status=1; \
	$(MAKE) four-state-sim VARIANT=$(SIGNED) NETLIST=$(SIGNED_RESULTS)/6_final.v || status=1; \
	$(MAKE) test-scan-sim test-four-state-sim || status=1; \
	$(MAKE) timing-final VARIANT=$(SIGNED) || status=1; \
	$(MAKE) port-slacks VARIANT=$(SIGNED) || status=1; \
	$(MAKE) views || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: some step of $(VARIANT) failed, see above"; fi; \
	exit $$status

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)/*/asap7/isere_spp/$(VARIANT)

# Scan shift and four-state simulations
include sim.mk

# Any ORFS target, such as flow-2_1_floorplan or flow-gui_floorplan
flow-%:
	$(ORFS) $*
