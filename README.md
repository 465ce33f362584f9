# Isere-SPP

Isere-SPP is the L3 prefetcher of one last-level cache slice: a signature-path
prefetcher whose candidates pass a perceptron filter before they reach the
slice's miss queue. It learns delta patterns per 4 KB page, walks its pattern
table one step per cycle ahead of each demand access, and issues at normal or
low priority, or rejects. Demand hits on prefetched lines, misses on rejected
lines and evictions of unused prefetched lines train the filter. It is one flat
block in ASAP7 at 1.1 GHz with 17 SRAM macros, handed to chip integration in a
base and a strip outline.

![Routed base layout: signal wires by layer over the macros](doc/images/isere_spp_routed.png)

*The routed base layout of run release-1b8e77e after its second ECO round, the signed design, which release-fb5333d rebuilt bit for bit
(`make routed-image VARIANT=base-eco`): macros in grey, signal wires on M2
(green), M3 (pink), M4 (blue), M5 (orange), M6 (violet) and M7 (red). West
is left.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Flow runs are recorded in
[runs/](runs/README.rst), and the notes for chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

The base revision is **signed off**. `make signoff` from a clean checkout of
fb5333d gave `SIGNOFF PASS` for it on every check of both modes and all three
corners, with the locked limits compared, and `signoff run --release` then
passed on the same database ([release-fb5333d](runs/release-fb5333d.rst)).
The run rebuilt the base database of release-1b8e77e bit for bit. The RTL,
the reference model and the testbench are complete at full size, and the
RTL is frozen.

The strip revision is **not signed off**. Three attempts at its setup have
each ended in an ECO whose route did not converge in its working session, so
no strip ECO has finished and the strip has no sign-off:

1. the strip as placed ([strip-route](runs/strip-route.rst)): flow route
   -96.3 ps of setup at SS, the best routed strip so far; its ECO's repair
   stopped at -24.0 ps on the staged-line registers behind `pf_ready`;
2. a west band kept half free for the tree's buffers
   ([strip-band](runs/strip-band.rst), routed in
   [release-fb5333d](runs/release-fb5333d.rst)): +21.3 ps after the tree, but
   -163.5 ps on the flow route; the ECO's repair stopped at +0.9 ps;
3. the ECO taking buffer-tree branches that double back to their root through
   new buffers ([strip-reroot](runs/strip-reroot.rst), 86e0e41): the repair
   stopped at +4.4 ps on `head[7]` by its own count, and the round's route
   stood at 1,429 violations after 26 passes (167 after 25) when it was
   stopped.

The strip's routes converge slowly: the same cells in 5.3% less core, and the
band's placeholders raised the placer's density target from 0.72 to 0.77
([strip-reroot](runs/strip-reroot.rst)). Its misses stand in
[signoff/pending](signoff/pending).

Open:
- the strip's setup, clock-pin slew and signal slew, which only a finished
  ECO can repair, and the ECO route's convergence in the strip's crowded core;
- release 1.0 (`make signoff` for both revisions from one clean checkout,
  then `signoff run --release` on both). With three attempts missed, the
  strip may go on from its best routed database, with the README saying that
  it is not signed off.

Figures are from release-fb5333d: one `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
from a clean checkout of fb5333d, with an empty build folder and an empty HOME
([runs/release-fb5333d.rst](runs/release-fb5333d.rst)), unless the cell names another run.
The strip's figures are from that run's flow route (`signoff run --only
frozen,goals,slack,clocks,electrical,routing,ir,power` on the strip before its ECO).

| Target | Specification | Base | Strip |
| --- | --- | --- | --- |
| Clock | 909 ps (1.1 GHz), setup at SS with 5% OCV | +16.6 ps in func at SS (`pf_ready` into `head[5]`), +89.3 ps at TT, +125.3 ps at FF | -163.5 ps at SS on the flow route, 155 endpoints (signoff, before the ECO); the ECO did not finish |
| Hold | no violation at FF | +7.9 ps at FF, +16.9 ps at SS, +13.1 ps at TT, in both modes | -17.9 ps at FF on the flow route, 97 endpoints (signoff, before the ECO) |
| Clock tree | balanced, port registers near the mean | clock-pin slew 45.4 ps at TT (limit 60), core port registers within 24.7 ps of the mean at every corner (window 45.45), ctrl within 3.2 ps, skew 139.2 ps | clock-pin slew 225.1 ps at TT on 1 pin on the flow route, before the ECO; core port registers within 40.0 ps of the mean at SS, ctrl within 4.8 ps; skew 159.0 ps |
| Scan | full scan, eight chains | 7,563 scan flops in 8 chains of 945 and 946, 1 lockup latch (`make check-final`); `make scan-sim` passes on the final netlist | the base's chains and netlist, held by signoff's `frozen` check (0 changes) |
| Accesses per cycle | at least 0.5 | 0.5 | the same RTL |
| Evaluations per access | at least 2.0 | 2.0 | the same RTL |
| Latency, access to first prefetch | at most 12 cycles | 11 cycles (04fee75, bench `+test=latency`) | the same RTL |
| Cells | about 35,000 placed at `QUEUE_DEPTH` 96 (plan, Planned size; the requirements' 50,000 was an estimate) | 35,005 placed, 39,749 after the ECO | not counted after an ECO |
| Starting utilization | 50% base, 55% strip | 50.00% (5,683 um2 of cells, 8,100 um2 of macros, 19,467 um2 of core) | 55.00% (161.784 by 113.940 um core; ea092b1, [place-strip](runs/place-strip.rst)) |
| Outline | about 1.5:1, west edge short; die at most 20,300 um2 (base), the strip's at 55% within 1% | 170.9 by 113.9 um core, 20,087 um2 die (signoff `goals`) | 163.944 by 116.100 um die, 19,034 um2 (signoff `goals` passed in [strip-route](runs/strip-route.rst): at most 19,224) |
| SLVT share | at most 32% of cells | 9.1% of cells (`make check-final`) | not measured |
| Static IR drop | 2.5% per rail | 1.17% VDD, 0.96% VSS at the workload's 107.4 mW (signoff `ir` and `power`) | 1.33% VDD, 0.97% VSS on the flow route at 107.5 mW |
| Pins | none north; south pins in the western 90%; the strip keeps the base's | held by `scripts/check_floorplan.tcl` on the final database | west and south pins and the east pins' order held by signoff's `frozen` check against the signed base (0 changes) |
| Signal layers | M2 to M7, power on M8 and M9 | held by `scripts/check_floorplan.tcl` and signoff's routing check | held by signoff's routing check on the flow route (no net above M7) |
| Routing, DRC, LVS | no violation | pass: 0 opens, 0 shorts, 0 rule violations, 0 deck violations (44 of 216 windows), 0 LVS shorts or opens | routing pass on the flow route (0 opens, 0 shorts, 0 rule violations); DRC and LVS not run in this run (passed on the flow route of [strip-route](runs/strip-route.rst)) |
| Electrical | Liberty's slew, capacitance and fanout | no pin over at any corner (worst slew 0.2958 ns at SS, limit 0.32) | 279 pins over the slew limit at SS on the flow route (worst 0.687 ns), before the ECO |

## Verification

The bench (`tb/`) checks every output of the block in every cycle against the
cycle-accurate reference model (`model/`), written from the specification, in
twelve runs that take under a second together. The figures below come from
the base's signoff run in release-fb5333d on the RTL of 909b60f (the current
RTL), its synthesized netlist and the base's final netlist of that run; the bench,
mutants and coverage run again in every CI run.

| Check | Result |
| --- | --- |
| `signoff --only lock,design,bench` | pass, twelve runs |
| Coverage (`--only coverage`) | 100% of lines (698) and branches (330) |
| Mutants (`--only mutants`) | 29 of 30 caught over all modules, 20 of 20 in control logic |
| Gate-level runs (`--only gatesim`) | all twelve runs pass on the synthesized netlist and on the base's final netlist of release-fb5333d, from three random starts and from all ones |
| Equivalence (`--only equiv,rtl`) | the base's final netlist of release-fb5333d proved equal to the synthesized netlist (7,564 registers, 89 outputs, 925 macro inputs) and to the RTL, in functional mode |
| Scan shift simulation (`make scan-sim`) | passes on the base's final netlist of release-fb5333d, every chain at its length and inversion; its two planted faults fail |
| Four-state simulation (`make four-state-sim`) | passes on the base's final netlist of release-fb5333d: no control output unknown after reset; its planted fault fails |

The one surviving mutant inverts the clock at the clock gate of one issue-queue
entry, which then loads half a cycle early with the same data; no zero-delay
simulation can tell the two apart. The drop counters of the workload run show
three throughput weaknesses of the current micro-architecture (W1 to W3 in
[doc/design_review.rst](doc/design_review.rst)); the specification's throughput
figures hold.

The RTL is frozen at 909b60f (see *RTL freeze* in [doc/plan.rst](doc/plan.rst)). From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit, and coverage runs in CI.

## Building and testing

You need the machine's installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, and **`signoff`**, the sign-off command that judges
everything this repository builds. Only `SIGNOFF PASS` from it counts as
signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/isere_spp.toml --only lock,design,bench,mutants,coverage`
(the twelve bench runs on the RTL, the mutation check and coverage), then the flow
through placement (`make place`), the floorplan and scan check with its nine
planted faults, and `signoff run --early` on the placed database. `.ci/run` took 17
minutes with `NUM_CORES=3`, beside a 12-thread ECO run, from a clean
checkout of 86e0e41 with an empty HOME (passed). An earlier try, of e5c8434,
once stopped in the mutation check, whose bench script could not be started
while the machine was loaded (`prlimit: ... Text file busy`, a fault of the
run, not of the design); it passed when run again.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow's stages for `VARIANT` (base, or `strip` from the base's results, which `STRIP_BASE` can name) |
| `make eco` | the timing ECO on the routed database, in rounds of one session a corner, as `VARIANT-eco` |
| `make signoff` | for the base, then the strip (`REVISIONS=strip` signs one): the flow to GDS, the ECO (`ECO_ROUNDS`, two by default), `signoff run` on every check of the ECO's design, the final checks, both simulations on the final netlist, `make timing-final`, `make port-slacks` and `make views`; it fails if any step fails |
| `make views` | the hand-off views of the signed design: GDS, abstract, timing models for SS, TT and FF, netlists, parasitics, constraints, sign-off configuration, pin order and macro placement (the release run's pin order and macro placement are in `doc/handoff/`) |
| `make port-slacks` | the worst setup and hold slack of each port group at SS, TT and FF, on the signoff run's output |
| `make check-floorplan`, `check-final`, `scan-sim`, `four-state-sim` | the project's own checks, each with its planted faults (`test-` targets) |
| `make setup-breakdown` | the failing setup paths of a routed design broken into clock, macro, wire and logic delay, checked against signoff's slacks |
| `make image`, `routed-image`, `demand-image`, `drc-map`, `worst-paths`, `ir-place`, `timing-place` | pictures and short reports |

`ROUTE_ITERATIONS=N` ends the detailed route after N passes. Build results go
to `build/`, which can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `isere_spp` |
| `model/`, `tb/` | the reference model and the self-checking bench |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | plan, interface, design review |
| `runs/` | run table and run records |
| `tests/cases/` | inputs the project's checks use, such as planted faults |
