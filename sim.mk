# Scan shift and four-state simulations

SIM_OUT = $(CURDIR)/build/sims
SCAN_NETLIST = $(or $(NETLIST),$(RESULTS)/3_3_scan_stitched.v)
SCAN_CHAINS = $(or $(CHAINS),$(RESULTS)/scan_chains.json)
FOUR_STATE_NETLIST = $(or $(NETLIST),$(RESULTS)/1_2_yosys.v)
sim_dir = $(SIM_OUT)/$(1)/$(VARIANT)_$(notdir $(basename $(2)))

.PHONY: scan-sim four-state-sim test-scan-sim test-four-state-sim

scan-sim:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(call sim_dir,scan,$(SCAN_NETLIST))

four-state-sim:
	python3 scripts/four_state_sim.py --netlist $(FOUR_STATE_NETLIST) \
	  --out $(call sim_dir,four_state,$(FOUR_STATE_NETLIST))

# Each planted fault must fail chain 0, and the faults can run in parallel (make -j2)
SCAN_FAULTS = long_chain skipped_flop
test-scan-sim: $(addprefix test-scan-sim-,$(SCAN_FAULTS))

test-scan-sim-%:
	@work=$(SIM_OUT)/faults/scan_$*; \
	python3 tests/cases/scan_shift_faults.py $* $(SCAN_NETLIST) $(SCAN_CHAINS) $$work || \
	  { echo "test-scan-sim: could not plant $*"; exit 1; }; \
	echo "test-scan-sim: simulating $*, log in $$work.log"; \
	if python3 scripts/scan_shift_sim.py --netlist $$work/netlist.v --chains $$work/scan_chains.json \
	    --out $$work > $$work.log 2>&1; then \
	  echo "test-scan-sim: $* passed the simulation"; exit 1; \
	fi; \
	grep -q '^SCAN SHIFT FAIL' $$work.log && grep -Eq '^ +0 .*simulation shows' $$work.log || \
	  { echo "test-scan-sim: $* did not fail chain 0"; exit 1; }; \
	grep -E '^ +0 ' $$work.log; \
	echo "test-scan-sim: $* fails chain 0 as it should"

# The pf_valid register fed from its own output must show pf_valid unknown
test-four-state-sim:
	@work=$(SIM_OUT)/faults/four_state_pf_valid_no_reset; \
	mkdir -p $$work; \
	python3 tests/cases/four_state_faults.py pf_valid_no_reset $(FOUR_STATE_NETLIST) $$work/netlist.v || \
	  { echo "test-four-state-sim: could not plant pf_valid_no_reset"; exit 1; }; \
	echo "test-four-state-sim: simulating pf_valid_no_reset, log in $$work.log"; \
	if python3 scripts/four_state_sim.py --netlist $$work/netlist.v --out $$work > $$work.log 2>&1; then \
	  echo "test-four-state-sim: pf_valid_no_reset passed the simulation"; exit 1; \
	fi; \
	grep -q '^FOUR STATE FAIL' $$work.log && grep -Eq '^control output unknown .*: pf_valid = ' $$work.log || \
	  { echo "test-four-state-sim: pf_valid_no_reset did not fail on pf_valid"; exit 1; }; \
	grep '^control output unknown' $$work.log; \
	echo "test-four-state-sim: pf_valid_no_reset fails on pf_valid as it should"
