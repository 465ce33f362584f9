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

*The routed base layout of run release-67a4c07 after its ECO
(`make routed-image VARIANT=base-eco`): macros in grey, signal wires on M2
(green), M3 (pink), M4 (blue), M5 (orange), M6 (violet) and M7 (red). West
is left.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Flow runs are recorded in
[runs/](runs/README.rst), and the notes for chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size, and the RTL is frozen. `make signoff`
runs in one go from a clean checkout, from synthesis to the hand-off views.
Its last full pass is [release-67a4c07](runs/release-67a4c07.rst) (4 h 7 min
at 14 threads). The closure work since then is recorded in
[closure-67587c7](runs/closure-67587c7.rst), a run of the new tree stage,
route and ECO on that release's placement, which is not a clean
`make signoff`. The strip revision runs through its clock tree
([place-strip](runs/place-strip.rst)) and is not routed. Every open item
stands in [signoff/pending](signoff/pending).

Closed at release-67a4c07: routing, DRC and LVS with no violation, equivalence
of the final netlist to the RTL, the gate-level runs, coverage and mutants,
power and static drop, the floorplan and scan checks, and hold in func mode
at every corner.

Open: setup in func mode at SS, hold in shift mode on the AXI inputs,
clock-pin slew behind the issue queue's entry gates and one pin over the
slew limit (figures below), and the strip revision.

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Clock | 909 ps (1.1 GHz), setup at SS with 5% OCV | signoff after the ECO: -68.6 ps in func at SS on 25 endpoints, from macro reads (typical-only macro model, an estimate); +75.6 ps at TT, +119.0 ps at FF | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Clock tree | balanced, port registers near the mean | signoff: port registers within their window at every corner (core at most 19.9 ps from the mean at SS), skew 152.7 ps; clock-pin slew up to 95.4 ps at TT on 75 of 7,564 pins behind the entry gates, over signoff's 60 ps for ASAP7 | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Scan | full scan, eight chains | 7,563 scan flops in 8 chains of 945 and 946, 1 lockup latch, on the routed database (`make check-final`); `make scan-sim` passes on the final netlist (1,010 cycles) | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Accesses per cycle | at least 0.5 | 0.5 | 04fee75, bench `+test=workload` |
| Evaluations per access | at least 2.0 | 2.0 | 04fee75, bench `+test=workload` |
| Latency, access to first prefetch | at most 12 cycles | 11 cycles | 04fee75, bench `+test=latency` |
| Cells | about 35,000 placed at `QUEUE_DEPTH` 96 (plan, Planned size; the requirements' 50,000 was an estimate) | 35,005 placed at `QUEUE_DEPTH` 96, the largest accepted depth, and 39,063 after the clock tree and the ECO | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Starting utilization | 50% | 50.00% (5,683 um2 of cells, 8,100 um2 of macros, 19,467 um2 of core) | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Outline | about 1.5:1, west edge short | 170.9 by 113.9 um core (1.50:1), west edge short | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| SLVT share | at most 32% of cells | 8.9% of 39,063 cells on the routed database (`make check-final`) | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Static IR drop | 2.5% per rail | 1.17% VDD on the routed design at the workload's 107.4 mW (signoff `ir` and `power`); the flow's own analysis of the route before the ECO read 1.62% VDD and 1.36% VSS | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Pins | none north; south pins in the western 90% | held by `scripts/check_floorplan.tcl`, whose pin items pass on the routed database | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Signal layers | M2 to M7, power on M8 and M9 | held by `scripts/check_floorplan.tcl` and signoff `routing`, which pass on the routed database | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Hold | no violation at FF | signoff after the ECO: func met at every corner (+10.3, +7.5 and +1.5 ps at SS, TT and FF); shift mode -68.5 ps at SS and -43.3 ps at FF on AXI inputs into the register file | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |
| Routing, DRC, LVS | no violation | global route with no overflow; detailed route to no violation in 7 passes, the ECO's route again to none, 459,331 um of wire; signoff routing, DRC and LVS pass (the DRC deck on 44 of 216 windows; the kit has no LVS deck, so wires are traced to the cells' pins) | 67a4c07, [release-67a4c07](runs/release-67a4c07.rst) |

## Verification

The bench (`tb/`) checks every output of the block in every cycle against the
cycle-accurate reference model (`model/`), written from the specification, in
twelve runs that take under a second together. The figures below come from
the signoff run of release-67a4c07 on the RTL of 909b60f (the current RTL),
its synthesized netlist and the final netlist of that run; the bench,
mutants and coverage run again in every CI run.

| Check | Result |
| --- | --- |
| `signoff --only lock,design,bench` | pass, twelve runs |
| Coverage (`--only coverage`) | 100% of lines (698) and branches (330) |
| Mutants (`--only mutants`) | 29 of 30 caught over all modules, 20 of 20 in control logic |
| Gate-level runs (`--only gatesim`) | all twelve runs pass on the synthesized netlist and on the final netlist of release-67a4c07, from three random starts and from all ones |
| Equivalence (`--only equiv,rtl`) | the final netlist of release-67a4c07 proved equal to the synthesized netlist (7,564 registers, 89 outputs, 925 macro inputs) and to the RTL, in functional mode |
| Scan shift simulation (`make scan-sim`) | passes on the final netlist of release-67a4c07, every chain at its length and inversion; its two planted faults fail |
| Four-state simulation (`make four-state-sim`) | passes on the final netlist of release-67a4c07: no control output unknown after reset; its planted fault fails |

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
planted faults, and `signoff run --early` on the placed database. It took 38
minutes on four threads, beside other runs, from a clean checkout of e5c8434
with an empty HOME. A first try of that checkout stopped in the mutation
check, whose bench script could not be started while the machine was loaded
(`prlimit: ... Text file busy`, a fault of the run, not of the design); the
second passed.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow's stages for `VARIANT` (base, or `strip` from the base's results, which `STRIP_BASE` can name) |
| `make eco` | the timing ECO on the routed database, in rounds of one session a corner, as `VARIANT-eco` |
| `make signoff` | the flow to GDS, the ECO, `signoff run` on every check of the ECO's design, the final checks, both simulations on the final netlist, `make timing-final` and `make views`; it fails if any step fails |
| `make views` | the hand-off views of the signed design: GDS, abstract, timing models for SS, TT and FF, netlists, parasitics, constraints, sign-off configuration, pin order and macro placement |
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
