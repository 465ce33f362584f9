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

*The placed base layout of run release-45f8dde (`make image`, drawn by
`flow/scripts/layout_image.py`): 17 macros in a north and a south row, the
issue queue and the access registers in the 47.8 um west band, cells in blue,
M9 straps in red. West is left.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst). Flow runs are recorded in
[runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL, the reference model and the bench
are complete at full size, and the RTL is frozen. The flow stitches the scan
chains, builds and balances the clock tree, repairs timing after it, routes
globally with no overflow, routes in detail, runs a timing ECO and writes a
GDS and the hand-off views. Its runs so far end the detailed route after one
pass, so the GDS still holds routing violations; routed to the end in a
probe, the same global route came down to 6 violations. Every open item is
listed in [signoff/pending](signoff/pending).

The latest full pass is run [release-45f8dde](runs/release-45f8dde.rst):
`make signoff ROUTE_ITERATIONS=1` from a clean checkout of 45f8dde, resumed
at 5bc6c51 after the ECO's detailed route stopped on pins covered by kept
wires (the ECO now routes every net again). `signoff run` on the ECO's
design: design, bench, coverage, mutants, size, goals, placement, macros,
grid, corners, sdc, constrained and exceptions pass, and gatesim (all
twelve runs on the final netlist), equiv, rtl, crossings, power (107.4 mW),
ir (1.17%) and parasitics pass once the stale pending rows of the earlier
naming fault are gone; structure passes with the response bits and unread
inputs that the specification defines listed. Open: routing, DRC and LVS
(18,867 router violations, 1,011 shorts), setup -67.1 ps at SS on
macro-read paths, hold -65.3 ps in shift mode on AXI inputs, clock-pin slew
91.2 ps at TT behind the entry gates, and six pins over the slew limit.
Func hold is met at every corner. `make signoff` as a whole has not yet run
through in one go.

The detailed route is what holds the design back. After the tree the cells
take 65% of the row area, 72% in the west band that holds the 96-entry issue
queue. Taking the tree's double-width rule off the entry gates' 192 root
nets cut the first pass from 27,881 to 18,930 violations and its time by
half ([route-ndr](runs/route-ndr.rst), release-45f8dde), 12,593 of them in
the west band. Routed on in a probe at 12 threads, that global route fell
to 4,260, 3,639, 87 and then 6 violations after the next four passes, in
about an hour; with the rule on, the earlier runs fell by only 7% a pass
after the second. The next run routes to the end. The flow's own timing of the ctrl domain is
wrong in its two-corner sessions ([release-0b159c6](runs/release-0b159c6.rst)),
which is why the shift-mode hold of the AXI inputs is not repaired.

The floorplan gives the 96-entry issue queue a 47.8 um west band. With the
first 30 um band half of the queue spread into the logic band between the
macro rows, whose horizontal tracks its buses then overflowed
([route-2](runs/route-2.rst)). The wider band is paid for by the macro
channels, which shrink towards 3.1 um and hold no cells below 5 um
([floorplan-w48](runs/floorplan-w48.rst)). The macros are moved onto the
routing tracks, since their off-track pins stopped the first detailed route
([route-w48c](runs/route-w48c.rst)), and the core's M5 straps stand 5.4 um
apart, since the via stacks under straps 2.7 um apart left the band's west
mouth a few tracks short ([release-86e438a](runs/release-86e438a.rst)).

![Horizontal wire demand of the clock-tree database over its layout](doc/images/isere_spp_demand.png)

*The clock-tree database of run w48c with its horizontal wire demand
(`make demand-image`): orange bins need over 75% of the horizontal tracks of
M2, M4 and M6, red bins would need more than all of them. The busiest bins
lie at the west mouth of the logic band, where the west band's traffic turns
east and where the global route's last overflow sat.*

| Target | Specification | Measured | Commit, run |
| --- | --- | --- | --- |
| Clock | 909 ps (1.1 GHz), setup at SS with 5% OCV | signoff after the ECO: -67.1 ps in func at SS on 35 endpoints, from macro reads (typical-only macro model, an estimate); +73.7 ps at TT, +116.6 ps at FF | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Clock tree | balanced, port registers near the mean | port registers within the window at every corner (signoff); clock-pin slew up to 91.2 ps at TT on 105 of 7,564 pins behind the entry gates, over signoff's 60 ps for ASAP7; in the flow at the slow corner, port registers -8.2 to +20.3 ps from the core mean and -1.6 to +1.8 ps from the ctrl mean (placement parasitics) | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Scan | full scan, eight chains | 7,563 scan flops in 8 chains of 945 and 946, 1 lockup latch, on the routed database (`make check-final`); `make scan-sim` passes on the final netlist (1,010 cycles) | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Accesses per cycle | at least 0.5 | 0.5 | 04fee75, bench `+test=workload` |
| Evaluations per access | at least 2.0 | 2.0 | 04fee75, bench `+test=workload` |
| Latency, access to first prefetch | at most 12 cycles | 11 cycles | 04fee75, bench `+test=latency` |
| Cells | about 50,000 placed | 35,005 placed at `QUEUE_DEPTH` 96, the largest accepted depth, and 39,093 after the clock tree and the ECO | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Starting utilization | 50% | 50.00% (5,683 um2 of cells, 8,100 um2 of macros, 19,467 um2 of core) | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Outline | about 1.5:1, west edge short | 170.9 by 113.9 um core (1.50:1), west edge short | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| SLVT share | at most 32% of cells | 8.8% of 39,093 cells on the routed database (`make check-final`) | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Static IR drop | 2.5% per rail | 1.17% VDD, 0.96% VSS on the routed design at the workload's 107.4 mW (signoff `ir` and `power`) | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Pins | none north; south pins in the western 90% | held by `scripts/check_floorplan.tcl`, whose pin items pass on the routed database | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Signal layers | M2 to M7, power on M8 and M9 | held by `scripts/check_floorplan.tcl`, which passes on the routed database | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Hold | no violation at FF | signoff after the ECO: func met at every corner (+5.7, +6.2 and +3.6 ps at SS, TT and FF); shift mode -65.3 ps at SS and -40.5 ps at FF on AXI inputs into the register file | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |
| Routing, DRC, LVS | no violation | global route with no overflow; detailed route ended after one pass with 18,930 violations (27,881 with the tree's double-width rule on the entry roots), 18,867 after the ECO's route, 459,598 um of wire; 1,066 DRC markers; LVS 1,011 shorts | 45f8dde, [release-45f8dde](runs/release-45f8dde.rst) |

The cell count stays under the specification's estimate of about 50,000 even
with the issue queue at its largest accepted depth of 96 entries: 35,005
placed cells, 30% fewer, and 39,093 once the clock tree, its hold repair
and the ECO are in (release-45f8dde). The first synthesis at the planned depth of 64 gave 29,233 cells
([place-d64](runs/place-d64.rst)). Nothing was added to close the gap.

## Verification

The bench (`tb/`) checks every output of the block in every cycle against the
cycle-accurate reference model (`model/`), written from the specification, in
twelve runs that take under a second together. The figures below come from
the signoff run of release-45f8dde on the RTL of 909b60f (the current RTL),
its synthesized netlist and the final netlist of that run; the bench,
mutants and coverage run again in every CI run.

| Check | Result |
| --- | --- |
| `signoff --only lock,design,bench` | pass, twelve runs |
| Coverage (`--only coverage`) | 100% of lines (698) and branches (330) |
| Mutants (`--only mutants`) | 29 of 30 caught over all modules, 20 of 20 in control logic |
| Gate-level runs (`--only gatesim`) | all twelve runs pass on the synthesized netlist and on the final netlist of release-45f8dde, from three random starts and from all ones |
| Equivalence (`--only equiv,rtl`) | the final netlist of release-45f8dde proved equal to the synthesized netlist (7,564 registers, 89 outputs, 925 macro inputs) and to the RTL, in functional mode |
| Scan shift simulation (`make scan-sim`) | passes on the final netlist of release-45f8dde, every chain at its length and inversion; its two planted faults fail |
| Four-state simulation (`make four-state-sim`) | passes on the final netlist of release-45f8dde: no control output unknown after reset; its planted fault fails |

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
planted faults, and `signoff run --early` on the placed database. It took 32
minutes on eight threads from a clean checkout of 63e8e34 with an empty HOME.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make image` (the layout picture),
`make demand-image` (the wire demand picture), `make ir-place` (the drop
estimate of the placed database), `make eco` (a timing ECO on the routed
database, as the variant `VARIANT-eco`), `make views` (the hand-off views:
GDS, abstract, a timing model for each corner written in a session of its
own, netlist, parasitics, constraints, pin order and macro placement),
`make check-floorplan`, `make scan-sim`, `make four-state-sim` and
`make signoff`. The last runs the flow to GDS and the timing ECO, then, on
the ECO's design (`VARIANT-eco`), `signoff run` on every check in both
modes, the final checks (`scripts/check_final.tcl`, the floorplan and scan
check on the routed database), both simulations on the final netlist,
`make timing-final` (timing of the routed database with the flow's
extraction) and `make views`, and fails if any step fails. Build results go
to `build/`, which can be a link to a cache folder. `make drc-map` draws the
detailed router's violations per 10 um bin from its report, and
`make worst-paths` lists the worst setup and hold path of each mode and
corner from a signoff run's timing reports. `ROUTE_ITERATIONS=N` ends the
detailed route after N passes, in the flow and in the ECO; unset, the flow's
own limit holds. Every step of `make signoff` has run on release-45f8dde;
`make timing-final` needed the ECO's constraints copied in by hand, which
the Makefile does from 7bd3af9 on.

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
