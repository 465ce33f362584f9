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

*The placed base layout of run release-8e535b7 (`make image`, drawn by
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
chains, builds and balances the clock tree, repairs timing after it and
routes globally with no overflow. No detailed route has finished yet, so
there is no GDS and no whole sign-off run, and the checks that need them
are listed in [signoff/pending](signoff/pending).

The detailed route is what holds the design back. After the tree,
standard cells fill 65% of the rows' area on average and up to 83% in the
west band. The flow repairs hold with a 5 ps margin, which halved the hold
buffers to 1,326, and the global route keeps 30% of M2 and 40% of M3 free
for the detailed router ([release-8e535b7](runs/release-8e535b7.rst)). From
that run's global route, with no overflow, the detailed route left 30,498
violations after its first pass, 9,645 after the second and 8,965 after the
third, each repair pass taking about an hour at 14 threads, and it was
stopped halfway through the fourth ([route-8e535b7](runs/route-8e535b7.rst)).
Nearly all that was left stood at the west mouth of the logic band, where
the west band's traffic turns east between the macro rows (1,000 violations
in one 10 um bin), and in the west band north of it. There the global
route's guides fill up to 95% of M4, 86% of M6 and 79% of M2 and M3, and the issue
queue spills out of the full west band into the mouth. A global route that
kept tracks free in the mouth did not converge, so the fix has to take
cells or traffic out of the mouth.

The register file and the AXI slave, which sat in the south-west of the
west band near their pins, are now held east of the macro rows during
global placement ([place-rf](runs/place-rf.rst)), and the clock tree now
starts from the placement after its setup repair. In the clean run
[release-1731c6d](runs/release-1731c6d.rst) the queue keeps to its band,
the mouth's guides fell by a fifth on M4 and by two fifths on M6, and the
global route converged after 3 extra iterations instead of 16, with 2%
less wire. The price is timing and hold buffers: after the tree, setup
reads -45.5 ps (TNS -308 ps) on macro-read paths, and the queue's scan
inputs took 2,122 hold buffers. Its detailed route's first pass left 27,881 violations in 30 minutes at 14 threads, against 30,498 in release-8e535b7, with 9,977 on M2 (11,136) and 6,480 on M4 (7,545). The run was stopped there, so whether the repair passes now clear the mouth is not known yet. The repair after the global route
is left out, because each repeater it inserted had the global router route
its nets again; the ECO stage after routing repairs what extraction shows.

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
| Clock | 909 ps (1.1 GHz), setup at SS with 5% OCV | after the clock tree and its repair, WNS -45.5 ps, TNS -308.0 ps (slow corner, placement parasitics, the flow's own timing); not routed in detail | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Clock tree | balanced, port registers near the mean | port registers -8.2 to +20.3 ps from the core mean and -1.6 to +1.8 ps from the ctrl mean at the slow corner, -5.2 to +19.9 ps from the core mean at the fast corner (placement parasitics) | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Scan | full scan, eight chains | 7,563 scan flops in 8 chains of 945 and 946, 1 lockup latch; `make scan-sim` passes on the stitched netlist (1,010 cycles) | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Accesses per cycle | at least 0.5 | 0.5 | 04fee75, bench `+test=workload` |
| Evaluations per access | at least 2.0 | 2.0 | 04fee75, bench `+test=workload` |
| Latency, access to first prefetch | at most 12 cycles | 11 cycles | 04fee75, bench `+test=latency` |
| Cells | about 50,000 placed | 35,005 placed at `QUEUE_DEPTH` 96, the largest accepted depth, and 38,764 after the clock tree | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Starting utilization | 50% | 50.00% (5,683 um2 of cells, 8,100 um2 of macros, 19,467 um2 of core) | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Outline | about 1.5:1, west edge short | 170.9 by 113.9 um core (1.50:1), west edge short | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| SLVT share | at most 32% of cells | 8.8% after the clock tree | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Static IR drop | 2.5% per rail | 1.29% VDD, 1.49% VSS on the placed database, with an assumed 50 mW of cells (estimate, `make ir-place`) | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| Pins | none north; south pins in the western 90% | held by `scripts/check_floorplan.tcl`, whose pin items pass on the placed database | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| Signal layers | M2 to M7, power on M8 and M9 | held by `scripts/check_floorplan.tcl` | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| Hold | no violation at FF | +3.8 ps after the tree's repair (5 ps margin, 2,122 hold buffers), placement parasitics, the flow's own timing | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Routing, DRC, LVS | no violation | global route with no overflow (539,230 um of wire); detailed route stopped after its first pass (27,881 violations) | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |

The cell count stays under the specification's estimate of about 50,000 even
with the issue queue at its largest accepted depth of 96 entries: 34,927
placed cells, 30% fewer, and 37,882 once the clock tree and its hold repair
are in (release-8e535b7). The first synthesis at the planned depth of 64 gave 29,233 cells
([place-d64](runs/place-d64.rst)). Nothing was added to close the gap.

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
| Scan shift simulation (`make scan-sim`) | passes on the stitched placement netlist of run release-1731c6d, every chain at its length and inversion; not yet run on a final netlist |
| Four-state simulation (`make four-state-sim`) | passes on the synthesized netlist of run release-1731c6d: no control output unknown after reset; not yet run on a final netlist |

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
planted faults, and `signoff run --early` on the placed database. It took 21
minutes on eight threads from a clean checkout of ba956c7 with an empty HOME.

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
detailed router's violations per 10 um bin from its report. No detailed route has
finished yet, so `make eco`, `make views`, `make timing-final` and the steps
of `make signoff` after the GDS have not run.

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
