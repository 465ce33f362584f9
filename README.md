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

*The routed base layout of run release-b61e713 after its third ECO round
(`make routed-image VARIANT=base-eco`), signed off: macros in grey, signal
wires on M2 (green), M3 (pink), M4 (blue), M5 (orange), M6 (violet) and M7
(red). West is left.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Flow runs are recorded in
[runs/](runs/README.rst), and the notes for chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

The base is signed off on the current RTL in run
[release-b61e713](runs/release-b61e713.rst): SIGNOFF PASS on `base-eco`
after three ECO rounds, and every project check passed. After its freeze
the RTL changed at 39e8c5d (both resets drop owed AXI responses when the
`rst_core_n` pin is low at a ctrl edge with `rst_ctrl_n` low). The run
built both revisions from one clean checkout (the base at eight threads,
the strip beside it at six), the flow's stages at 0dcb1eb and the ECO at
b61e713 and, for its third round, ae28fff; the record gives the commands.

- The base: setup +18.4 ps at SS, hold +8.3 ps at FF, no pin over the slew
  limit; `signoff run --release` passed on the same design.
- The strip takes no ECO round: each of its three earlier ECO routes was
  stopped unconverged ([strip-reroot](runs/strip-reroot.rst)), so its
  sign-off reads the flow's route, which misses setup (-147.0 ps at SS),
  hold and slew. Its misses stand in [signoff/pending](signoff/pending).

The RTL, the reference model and the testbench are complete at full size.

Open:
- the strip's setup, hold and slew, which only a finished ECO can repair,
  and the ECO route's convergence in the strip's crowded core;
- release 1.0 (both revisions from one clean checkout, then `signoff run
  --release` on both).

`flow/scripts/reroot_buffers.tcl` runs only in a strip ECO round, which the
Makefile no longer gives the strip (`ECO_ROUNDS=0`); the build and CI do not
run it. It last ran at 86e0e41 ([strip-reroot](runs/strip-reroot.rst)).

Figures are from release-b61e713 (signoff on `base-eco` and `strip-eco`),
unless the cell names another run.

| Target | Specification | Base | Strip |
| --- | --- | --- | --- |
| Clock | 909 ps (1.1 GHz), setup at SS with 5% OCV | +18.4 ps in func at SS (`pf_ready` into `head[6]`), +95.7 ps at TT, +126.9 ps at FF | -147.0 ps at SS on 154 endpoints, flow route, no ECO: **missed** |
| Hold | no violation at FF | +8.3 ps at FF, +19.1 ps at SS, +13.1 ps at TT, in both modes | -13.4 ps at FF on 75 endpoints, -46.8 ps at SS in shift mode: **missed** |
| Clock tree | balanced, port registers near the mean | clock-pin slew 47.5 ps at TT (limit 60), core port registers within 22.4 ps of the mean at SS (window 45.45), ctrl within 2.8 ps, skew 166.8 ps | clock-pin slew 54.8 ps at TT, core port registers within 37.5 ps of the mean at SS, ctrl within 1.6 ps |
| Scan | full scan, eight chains | 7,563 scan flops in 8 chains of 945 and 946, 1 lockup latch (`make check-final`); `make scan-sim` passes on the final netlist | the base's chains and netlist, held by signoff's `frozen` check; `make scan-sim` passes on its final netlist |
| Accesses per cycle | at least 0.5 | 0.5 | the same RTL |
| Evaluations per access | at least 2.0 | 2.0 | the same RTL |
| Latency, access to first prefetch | at most 12 cycles | 11 cycles (04fee75, bench `+test=latency`) | the same RTL |
| Cells | about 35,000 placed at `QUEUE_DEPTH` 96 (plan, Planned size; the requirements' 50,000 was an estimate) | 34,639 synthesized, 40,144 after the ECO | 38,985 on the flow route |
| Starting utilization | 50% base, 55% strip | 50.03% (`make check-final`; 171.018 by 113.940 um core) | 55.06% (161.892 by 113.940 um core) |
| Outline | about 1.5:1, west edge short; die at most 20,300 um2 (base), the strip's at 55% within 1% | 173.178 by 116.100 um die, 20,106 um2 (signoff `goals`) | 19,046 um2 (signoff `goals`: at most 19,224) |
| SLVT share | at most 32% of cells | 9.3% of cells (`make check-final`) | 9.2% of cells (`make check-final`) |
| Static IR drop | 2.5% per rail | 1.09% VDD, 0.96% VSS at the workload's 107.6 mW (signoff `ir` and `power`) | 1.44% VDD, 0.97% VSS at 107.6 mW |
| Pins | none north; south pins in the western 90%; the strip keeps the base's | held by `scripts/check_floorplan.tcl` on the final database | west and south pins and the east pins' order held by signoff's `frozen` check against the base (0 changes) |
| Signal layers | M2 to M7, power on M8 and M9 | held by `scripts/check_floorplan.tcl` and signoff's routing check | held by signoff's routing check (no net above M7) |
| Routing, DRC, LVS | no violation | pass: 0 opens, 0 shorts, 0 rule violations, 0 deck violations (44 of 216 windows), 0 LVS shorts or opens | pass: 0 opens, 0 shorts, 0 rule violations, 0 deck violations (41 of 204 windows), 0 LVS shorts or opens |
| Electrical | Liberty's slew, capacitance and fanout | no pin over: worst slew 0.285 ns at SS and 0.276 ns at FF (limit 0.32), worst capacitance 17.4 fF (limit 23.0) | 154 pins over at SS (worst 0.454 ns, `scan_en` at the issue queue's clock gates): **missed** |

## Verification

The bench (`tb/`) checks every output of the block in every cycle against the
cycle-accurate reference model (`model/`), written from the specification, in
twelve runs that take under a second together. The figures below come from
the base's signoff run in release-b61e713 on the RTL of 39e8c5d (the current
RTL), its synthesized netlist and the base's final netlist of that run; the bench,
mutants and coverage run again in every CI run.

| Check | Result |
| --- | --- |
| `signoff --only lock,design,bench` | pass, twelve runs |
| Coverage (`--only coverage`) | 100% of lines (698) and branches (330) |
| Mutants (`--only mutants`) | 29 of 30 caught over all modules, 20 of 20 in control logic |
| Gate-level runs (`--only gatesim`) | all twelve runs pass on the synthesized netlist and on the base's final netlist of release-b61e713, from three random starts and from all ones |
| Equivalence (`--only equiv,rtl`) | the base's final netlist of release-b61e713 proved equal to the synthesized netlist (7,564 registers, 89 outputs, 925 macro inputs) and to the RTL, in functional mode |
| Scan shift simulation (`make scan-sim`) | passes on the final netlists of both revisions of release-b61e713, every chain at its length and inversion; its two planted faults fail |
| Four-state simulation (`make four-state-sim`) | passes on the final netlists of both revisions of release-b61e713: no control output unknown after reset; its planted fault fails |

The bench's `reset_ctrl` run ends with both resets meeting at one ctrl edge
in two orders, with a read and a write response owed; it fails on the RTL
before 39e8c5d.

The one surviving mutant inverts the clock at the clock gate of one issue-queue
entry, which then loads half a cycle early with the same data; no zero-delay
simulation can tell the two apart. The drop counters of the workload run show
three throughput weaknesses of the current micro-architecture (W1 to W3 in
[doc/design_review.rst](doc/design_review.rst)); the specification's throughput
figures hold.

The RTL was frozen at 909b60f (see *RTL freeze* in [doc/plan.rst](doc/plan.rst)). From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit, and coverage runs in CI. It has changed once since, at 39e8c5d, for a failing bench run.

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
planted faults, and `signoff run --early` on the placed database. `.ci/run` took 20
minutes with `NUM_CORES=2`, beside the base's third ECO round of
release-b61e713 (eight threads), from a clean checkout of 336ef87
with an empty HOME (passed).

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the flow's stages for `VARIANT` (base, or `strip` from the base's results, which `STRIP_BASE` can name) |
| `make eco` | the timing ECO on the routed database, in rounds of one session a corner, as `VARIANT-eco` (`ECO_ROUNDS`: three for the base, none for the strip; `ECO_FROM=N` takes it up again after round N) |
| `make signoff` | for the base, then the strip (`REVISIONS=strip` signs one): the flow to GDS, the ECO (`ECO_ROUNDS`), `signoff run` on every check of the ECO's design, the final checks, both simulations on the final netlist, `make timing-final`, `make port-slacks` and `make views`; it fails if any step fails |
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
