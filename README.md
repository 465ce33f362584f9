# Isere-SPP

Isere-SPP is the L3 prefetcher of one last-level cache slice: a signature-path
prefetcher whose candidates pass a perceptron filter before they reach the
slice's miss queue. It learns delta patterns per 4 KB page, walks its pattern
table one step per cycle ahead of each demand access, and issues at normal or
low priority, or rejects. Demand hits on prefetched lines, misses on rejected
lines and evictions of unused prefetched lines train the filter. It is one flat
block in ASAP7 at 1.1 GHz with 17 SRAM macros, handed to chip integration in a
base and a strip outline.

![Placed base layout: macros in a north and a south row, the issue queue in the west band](doc/images/isere_spp_place.png)

*The placed base layout of run place-d96h (`make image`, drawn by
`flow/scripts/layout_image.py`): 17 macros in a north and a south row, cells in
blue, M9 straps in red. West is left.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Flow runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL, the reference model and the bench
are complete at full size, and the RTL is frozen. The flow stitches the scan
chains, builds and balances the clock tree and repairs timing after it, but
its global route has not converged yet (runs
[route-1](runs/route-1.rst), [route-2](runs/route-2.rst) and
[trialw](runs/trialw.rst)), so there is no routed database, GDS or full
sign-off run. The checks that need them are listed in
[signoff/pending](signoff/pending). The cause is the floorplan: with a 30 um
west band half of the 96-entry issue queue spread into the logic band
between the macro rows, where its west to east buses need more horizontal
tracks than M2, M4 and M6 give. A 40 um band cut the worst horizontal
demand by a fifth and all but met timing after the clock tree, but the
global route still overflowed, and detailed placement failed in the south
row's narrowed channels on an eight-thread run, so the flow keeps 30 um.

![Horizontal wire demand of the clock-tree database over its layout](doc/images/isere_spp_demand.png)

*The clock-tree database of run route-2 with its horizontal wire demand
(`make demand-image`): orange bins need over 75% of the horizontal tracks of
M2, M4 and M6, red bins more than all of them. The logic band between the
macro rows carries the west to east traffic and is over capacity.*

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Clock | 909 ps (1.1 GHz), setup at SS with 5% OCV | after the clock tree and its repair, WNS -17.5 ps, TNS -20.4 ps (slow corner, placement parasitics, the flow's own timing); not routed | b30fdc2, [route-2](runs/route-2.rst) |
| Clock tree | balanced, port registers near the mean | gated branches within 15 ps of the ungated registers; port registers -8.8 to +5.6 ps from the core mean, -13.7 to +12.4 ps from the ctrl mean (slow corner) | 6398c17, [cts-tree](runs/cts-tree.rst) |
| Scan | full scan, eight chains | 7,563 scan flops in 8 chains of 945 and 946, 6 lockup latches; `make scan-sim` passes on the stitched netlist | 6398c17, [cts-tree](runs/cts-tree.rst) |
| Accesses per cycle | at least 0.5 | 0.5 | 04fee75, bench `+test=workload` |
| Evaluations per access | at least 2.0 | 2.0 | 04fee75, bench `+test=workload` |
| Latency, access to first prefetch | at most 12 cycles | 11 cycles | 04fee75, bench `+test=latency` |
| Cells | about 50,000 placed | 36,122 placed at `QUEUE_DEPTH` 96, the largest accepted depth (34,439 synthesized) | 909b60f, [place-d96h](runs/place-d96h.rst) |
| Starting utilization | 50% | 50.08% | 909b60f, [place-d96h](runs/place-d96h.rst) |
| Outline | about 1.5:1, west edge short | 171.1 by 113.9 um core (1.50:1), west edge short | 909b60f, [place-d96h](runs/place-d96h.rst) |
| SLVT share | at most 32% of cells | 8.0% after the clock tree (40,544 cells) | b30fdc2, [route-2](runs/route-2.rst) |
| Static IR drop | 2.5% per rail | 1.44% VDD, 1.30% VSS on the placed database, with an assumed 50 mW of cells (estimate) | dc9048a, [place-d96r](runs/place-d96r.rst) |
| Pins | none north; south pins in the western 90% | held by `scripts/check_floorplan.tcl` | 909b60f, [place-d96h](runs/place-d96h.rst) |
| Signal layers | M2 to M7, power on M8 and M9 | held by `scripts/check_floorplan.tcl` | 909b60f, [place-d96h](runs/place-d96h.rst) |
| Hold | no violation at FF | -10.4 ps after the tree's repair, placement parasitics, the flow's own timing; not routed | b30fdc2, [route-2](runs/route-2.rst) |
| Routing, DRC, LVS | no violation | global route does not converge yet | b30fdc2, [route-2](runs/route-2.rst) |

The cell count stays under the specification's estimate of about 50,000 even
with the issue queue at its largest accepted depth of 96 entries: 36,122
placed cells, 28% fewer. The first synthesis at the planned depth of 64 gave
29,233 cells ([place-d64](runs/place-d64.rst)). Nothing was added to close the
gap, and the clock tree and hold repair will add some cells.

## Verification

The bench (`tb/`) checks every output of the block in every cycle against the
cycle-accurate reference model (`model/`), written from the specification, in
twelve runs that take under a second together. Coverage and the gate-level
runs were run on the RTL of 909b60f (the current RTL) and its synthesized
netlist; mutants run again in every CI run.

| Check | Result |
| --- | --- |
| `signoff --only lock,design,bench` | pass, twelve runs |
| Coverage (`--only coverage`) | 100% of lines (698) and branches (330) |
| Mutants (`--only mutants`) | 29 of 30 caught over all modules, 20 of 20 in control logic |
| Gate-level runs on the synthesized netlist (`--only gatesim`) | all twelve runs pass from three random starts and from all ones; the final netlist does not exist yet |
| Scan shift simulation (`make scan-sim`) | passes on the stitched placement netlist, every chain at its length and inversion |
| Four-state simulation (`make four-state-sim`) | passes on the synthesized netlist: no control output unknown after reset in 766 cycles |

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
through placement (`make place`), the floorplan and scan check with its eight
planted faults, and `signoff run --early` on the placed database. It took 33
minutes on eight threads from a clean checkout.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make image` (the layout picture),
`make check-floorplan`, `make scan-sim`, `make four-state-sim` and
`make signoff`, which runs the flow to GDS, `signoff run` on every check in
both modes, the final checks (`scripts/check_final.tcl`, the floorplan and
scan check on the routed database) and both simulations, and fails if any of
them fails. Build results go to `build/`, which can be a link to a cache
folder.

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
