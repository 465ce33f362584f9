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

*The routed base layout of run release-1b8e77e after its second ECO round, the signed design
(`make routed-image VARIANT=base-eco`): macros in grey, signal wires on M2
(green), M3 (pink), M4 (blue), M5 (orange), M6 (violet) and M7 (red). West
is left.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Flow runs are recorded in
[runs/](runs/README.rst), and the notes for chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

The base revision is **signed off**. `make signoff REVISIONS=base` from a
clean checkout of 1b8e77e, with an empty build folder and an empty HOME,
gave `SIGNOFF PASS` on every check of both modes and all three corners, and
every project check after it passed ([release-1b8e77e](runs/release-1b8e77e.rst),
12 threads, `ECO_ROUNDS=2` where the default is three, 2 h 8 min). [signoff/pending](signoff/pending)
holds no base row. The RTL, the reference model and the testbench are
complete at full size, and the RTL is frozen.

Open:
- the strip revision: placed, routed and its GDS written by the flow
  ([strip-route](runs/strip-route.rst)); a first ECO round was stopped in
  its route, its slow session having stopped at -24 ps of setup at SS on
  input paths into port registers, and the strip is not signed off; its
  misses on the flow's route stand in [signoff/pending](signoff/pending);
- release 1.0: `make signoff` for both revisions in one run, the strip's
  views and `signoff run --release` on both have not run.

Base figures are from release-1b8e77e unless the row names another run.

| Target | Specification | Base | Strip | Run |
| --- | --- | --- | --- | --- |
| Clock | 909 ps (1.1 GHz), setup at SS with 5% OCV | +16.6 ps in func at SS (`pf_ready` into `head[5]`), +89.3 ps at TT, +125.3 ps at FF; -35.6 ps on the flow's route before the ECO (one-corner timing) | -96.3 ps at SS on the flow's route, 52 endpoints (signoff); no ECO yet | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| Hold | no violation at FF | +7.9 ps at FF, +16.9 ps at SS, +13.1 ps at TT, in both modes | -12.1 ps at FF on 131 scan inputs, -41.7 ps at SS in shift mode on the flow's route | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| Clock tree | balanced, port registers near the mean | clock-pin slew 45.4 ps at TT (limit 60), core port registers within 24.7 ps of the mean at every corner (window 45.45), ctrl within 3.2 ps, skew 139.2 ps | clock-pin slew 76.3 ps at TT on 6 pins on the flow's route; port checks pass | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| Scan | full scan, eight chains | 7,563 scan flops in 8 chains of 945 and 946, 1 lockup latch (`make check-final`); `make scan-sim` passes on the final netlist | the base's chains and netlist, held by signoff's `frozen` check (0 changes) | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| Accesses per cycle | at least 0.5 | 0.5 | the same RTL | 04fee75, bench `+test=workload` |
| Evaluations per access | at least 2.0 | 2.0 | the same RTL | 04fee75, bench `+test=workload` |
| Latency, access to first prefetch | at most 12 cycles | 11 cycles | the same RTL | 04fee75, bench `+test=latency` |
| Cells | about 35,000 placed at `QUEUE_DEPTH` 96 (plan, Planned size; the requirements' 50,000 was an estimate) | 35,005 placed, 39,749 after the ECO | 35,174 placed, 38,899 after the route | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| Starting utilization | 50% base, 55% strip | 50.00% (5,683 um2 of cells, 8,100 um2 of macros, 19,467 um2 of core) | 55.00% (161.784 by 113.940 um core) | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); ea092b1, [place-strip](runs/place-strip.rst) |
| Outline | about 1.5:1, west edge short; die at most 20,300 um2 (base) | 170.9 by 113.9 um core, 20,087 um2 die (signoff `goals` passes) | 163.944 by 116.100 um die, 19,034 um2 (signoff `goals` passes, at most 19,224) | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| SLVT share | at most 32% of cells | 9.1% of cells (`make check-final`) | not measured | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst) |
| Static IR drop | 2.5% per rail | 1.17% VDD, 0.96% VSS at the workload's 107.4 mW (signoff `ir` and `power`) | 1.29% VDD, 0.97% VSS on the flow's route | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| Pins | none north; south pins in the western 90% | held by `scripts/check_floorplan.tcl` on the routed database | west and south pins and the east pins' order held by signoff's `frozen` check against the signed base | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| Signal layers | M2 to M7, power on M8 and M9 | held by `scripts/check_floorplan.tcl` and signoff's routing check | held by signoff's routing check (no net above M7) | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| Routing, DRC, LVS | no violation | pass: 0 opens, 0 shorts, 0 rule violations, 0 deck violations (44 of 216 windows), 0 LVS shorts or opens | pass on the flow's route | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |
| Electrical | Liberty's slew, capacitance and fanout | no pin over at any corner (worst slew 0.2958 ns at SS, limit 0.32) | 227 pins over at SS on the flow's route, before the ECO | 1b8e77e, [release-1b8e77e](runs/release-1b8e77e.rst); 6f6f391, [strip-route](runs/strip-route.rst) |

## Verification

The bench (`tb/`) checks every output of the block in every cycle against the
cycle-accurate reference model (`model/`), written from the specification, in
twelve runs that take under a second together. The figures below come from
the signoff run of release-1b8e77e on the RTL of 909b60f (the current RTL),
its synthesized netlist and the final netlist of that run; the bench,
mutants and coverage run again in every CI run.

| Check | Result |
| --- | --- |
| `signoff --only lock,design,bench` | pass, twelve runs |
| Coverage (`--only coverage`) | 100% of lines (698) and branches (330) |
| Mutants (`--only mutants`) | 29 of 30 caught over all modules, 20 of 20 in control logic |
| Gate-level runs (`--only gatesim`) | all twelve runs pass on the synthesized netlist and on the final netlist of release-1b8e77e, from three random starts and from all ones |
| Equivalence (`--only equiv,rtl`) | the final netlist of release-1b8e77e proved equal to the synthesized netlist (7,564 registers, 89 outputs, 925 macro inputs) and to the RTL, in functional mode |
| Scan shift simulation (`make scan-sim`) | passes on the final netlist of release-1b8e77e, every chain at its length and inversion; its two planted faults fail |
| Four-state simulation (`make four-state-sim`) | passes on the final netlist of release-1b8e77e: no control output unknown after reset; its planted fault fails |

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
planted faults, and `signoff run --early` on the placed database. `.ci/run` took 14
minutes with `NUM_CORES=12`, beside a strip ECO, from a clean checkout of
6f6f391 with an empty HOME. An earlier try, of e5c8434, once stopped in the
mutation check, whose bench script could not be started while the machine
was loaded (`prlimit: ... Text file busy`, a fault of the run, not of the
design); it passed when run again.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow's stages for `VARIANT` (base, or `strip` from the base's results, which `STRIP_BASE` can name) |
| `make eco` | the timing ECO on the routed database, in rounds of one session a corner, as `VARIANT-eco` |
| `make signoff` | for the base, then the strip (`REVISIONS=strip` signs one): the flow to GDS, the ECO, `signoff run` on every check of the ECO's design, the final checks, both simulations on the final netlist, `make timing-final` and `make views`; it fails if any step fails |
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
