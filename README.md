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

*The placed base layout of run release-8d926b4 (`make image`, drawn by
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
globally with no overflow and writes a GDS, but its detailed route does not
converge, so the GDS still holds routing violations. Every open item is listed
in [signoff/pending](signoff/pending).

The first pass to GDS is run [release-8d926b4](runs/release-8d926b4.rst). It
ended the detailed route after one pass (`ROUTE_ITERATIONS=1`, 27,881
violations) and ran `signoff run` on every check in both modes on the design
before its ECO. Placement, macros, grid, antenna, corners, sdc, constrained
and exceptions pass on the routed design, as do the function checks. The
checks that read the final netlist stopped on 26 clock-gate balancing buffers
named like their nets, which commit 2be2083 fixes. Routing, DRC and LVS
fail on the unfinished route (979 shorts). Setup misses by 66.9 ps on core
paths at SS, and by 335 ps on `scan_in[7]`, whose chain now begins in the
register file in the east. The ECO crashed in the tool's buffer removal; with
that move left out (d67aa2b) its repair reaches +0.2 ps setup and +5.0 ps
hold on the flow's parasitics, and it has not been routed and extracted yet.
So `make signoff` has not yet run whole from one clean checkout.

The detailed route is what holds the design back. After the tree the cells
take 65% of the row area, 72% in the west band that holds the 96-entry issue
queue. With the register file held east of the macro rows in global
placement ([place-rf](runs/place-rf.rst)) the west mouth of the logic band
cleared, but after two passes 7,679 of 8,882 violations still lay inside
the west band, 1,228 of them on the roots of the entry clock gates, which
the tree builder gives double width and spacing
([release-1731c6d](runs/release-1731c6d.rst)). Each repair pass takes about
an hour at 14 threads, and the count fell by only 7% a pass in the earlier
[route-8e535b7](runs/route-8e535b7.rst). The next change takes that rule off
the entry gates' roots, which lowered the global route's demand by 2% in a
probe. Whether that is enough is still to be seen in the detailed route.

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
| Clock | 909 ps (1.1 GHz), setup at SS with 5% OCV | routed after one detailed pass, before the ECO: signoff reads -335 ps (func, SS, `scan_in[7]` into the register file), core paths -66.9 ps; the ECO's repair reaches +0.2 ps on the flow's parasitics, not yet routed | 8d926b4, [release-8d926b4](runs/release-8d926b4.rst) |
| Clock tree | balanced, port registers near the mean | port registers -8.2 to +20.3 ps from the core mean and -1.6 to +1.8 ps from the ctrl mean at the slow corner, -5.2 to +19.9 ps from the core mean at the fast corner (placement parasitics) | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Scan | full scan, eight chains | 7,563 scan flops in 8 chains of 945 and 946, 1 lockup latch, on the routed database (`make check-final`); `make scan-sim` passes on the stitched netlist of release-1731c6d (1,010 cycles) | 8d926b4, [release-8d926b4](runs/release-8d926b4.rst) |
| Accesses per cycle | at least 0.5 | 0.5 | 04fee75, bench `+test=workload` |
| Evaluations per access | at least 2.0 | 2.0 | 04fee75, bench `+test=workload` |
| Latency, access to first prefetch | at most 12 cycles | 11 cycles | 04fee75, bench `+test=latency` |
| Cells | about 50,000 placed | 35,005 placed at `QUEUE_DEPTH` 96, the largest accepted depth, and 38,764 after the clock tree | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Starting utilization | 50% | 50.00% (5,683 um2 of cells, 8,100 um2 of macros, 19,467 um2 of core) | 1731c6d, [release-1731c6d](runs/release-1731c6d.rst) |
| Outline | about 1.5:1, west edge short | 170.9 by 113.9 um core (1.50:1), west edge short | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| SLVT share | at most 32% of cells | 8.8% of 38,764 cells on the routed database (`make check-final`) | 8d926b4, [release-8d926b4](runs/release-8d926b4.rst) |
| Static IR drop | 2.5% per rail | 1.29% VDD, 1.49% VSS on the placed database, with an assumed 50 mW of cells (estimate, `make ir-place`) | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| Pins | none north; south pins in the western 90% | held by `scripts/check_floorplan.tcl`, whose pin items pass on the placed database | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| Signal layers | M2 to M7, power on M8 and M9 | held by `scripts/check_floorplan.tcl` | 0b9fbfd, [release-0b9fbfd](runs/release-0b9fbfd.rst) |
| Hold | no violation at FF | routed, before the ECO: signoff reads -8.7 ps (func, FF) and -68 ps (shift, SS, AXI inputs into the register file); the ECO's repair reaches +5.0 ps on the flow's parasitics | 8d926b4, [release-8d926b4](runs/release-8d926b4.rst) |
| Routing, DRC, LVS | no violation | global route with no overflow; detailed route ended after one pass with 27,881 violations (8,882 after two in release-1731c6d), 462,334 um of wire; LVS 979 shorts | 8d926b4, [release-8d926b4](runs/release-8d926b4.rst) |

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
| Gate-level runs (`--only gatesim`) | all twelve runs pass on the synthesized netlist from three random starts and from all ones; the final netlist of release-8d926b4 does not build (26 buffers named like their nets, fixed in 2be2083, not yet rerun) |
| Scan shift simulation (`make scan-sim`) | passes on the stitched placement netlist of run release-1731c6d, every chain at its length and inversion; the final netlist of release-8d926b4 does not compile (same 26 names) |
| Four-state simulation (`make four-state-sim`) | passes on the synthesized netlist of run release-1731c6d: no control output unknown after reset; the final netlist of release-8d926b4 does not compile (same 26 names) |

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
own limit holds. `make timing-final`, `make check-final`, `signoff run` and
`make views` have run on a routed design (release-8d926b4), and `make eco`
only up to its detailed route.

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
