closure-67587c7: the tree stage and the ECO rounds on release-67a4c07's placement
=================================================================================

Release-67a4c07 ended with four open classes at signoff: setup -68.6 ps in
func mode at SS on 25 endpoints, hold -68.5 ps in shift mode on AXI inputs,
clock-pin slew up to 95.4 ps at TT behind the issue queue's entry gates,
and one pin over the slew limit (``u_axi_regs.read_word[8]/SI``, 0.342 ns).
This run takes that run's placement (the same synthesized netlist and
placement, which every clean run of the frozen RTL reproduces) through the
tree stage, the route, the ECO and signoff with the scripts of 67587c7, at
six threads for the tree and ten for the route.

Causes and fixes at the tree stage
----------------------------------

The setup breakdown of release-67a4c07 (`setup-67a4c07 <setup-67a4c07.rst>`_)
put twelve of the 25 misses on reads of the reject table's second bank,
whose clock arrived 52 ps after the registers that its reads feed, while its
own input paths had 304 ps to spare. The tree stage now feeds each macro's
clock buffer from a net one to three levels higher in its branch, by the
split of its read and input slack::

    advance_macro_clocks: u_filter_history.u_reject_bank1.u_macro out -45.5 in 313.2 ps setup, clock fed from clknet_0_clk_core_regs, 3 levels up
    advance_macro_clocks: u_pattern_table.u_bank0.u_macro out -2.7 in -91.1 ps setup, clock fed from clknet_5_13_0_clk_core_regs, 0 levels up
    advance_macro_clocks: 11 macros clocked earlier

The pattern table's banks stay where they are: their input paths (the
lookahead loop back into the address) are the shorter side.

The entry gates' leaves were split where the tree's estimate read over
40 ps of clock-pin slew at SS. On release-67a4c07 the routed slew at SS was
up to 1.6 times that estimate on the entry leaves (median 1.12), and every
leaf over 55 ps routed had an estimate over 36.8 ps::

    split_clock_nets: 185 clock nets over 40 ps; 185 split, 0 drivers moved
    split_clock_nets: 19 clock nets over 40 ps; 19 split, 0 drivers moved
    split_clock_nets: 3 clock nets over 40 ps; 3 split, 0 drivers moved

The gate balance then ran until the ctrl gate's feeding chain was empty.
Each buffer taken off left a longer unbuffered wire, so the ctrl branch
stayed later than the step measured::

    balance_clock_gates: u_ctrl_clock_gate.u_icg +51.1 ps late, 1 buffers taken off, +1.6 ps left
    balance_clock_gates: pass 5, ungated registers at 296.0 ps
    balance_clock_gates: u_ctrl_clock_gate.u_icg +35.9 ps late, 0 buffers taken off, +35.9 ps left
    split_clock_nets: 1 clock nets over 40 ps; 0 split, 1 drivers moved

The one driver moved is the last long hop ahead of the ctrl gate, 110 um
from the core tree's root, whose routed slew was 91.8 ps at SS in
release-67a4c07. Signal nets were repaired with a 20% slew margin (31
buffers on 21 nets), and setup with a 20 ps margin.

==========================================  ==================  ==================
After the tree's repair (two-corner, est.)  release-67a4c07     this run
==========================================  ==================  ==================
Setup WNS, TNS (ps)                         -45.5, -308.0       -36.9, -36.9
Setup endpoints left                        (many)              1
Hold WNS (ps)                               -148.8              -114.1
Cells                                       38,764              38,773
Mean insertion, core and ctrl, SS (ps)      296.8, 332.0        305.7, 326.5
Core port registers from the mean, SS (ps)  -8.2 to +20.3       -5.7 to +38.7
==========================================  ==================  ==================

The one setup endpoint left is ``scan_in[7]`` into ``read_word[8]/SI``,
which the two-corner session also reads as -164.9 ps of hold: the corners
mix on the ctrl clock's source path there (plan, Routing), and the ECO's
one-corner sessions judge it. The net's slew at its SI pin is 111 ps in the
estimate after the margin's repair.

The core port registers now spread to +38.7 ps from the mean at SS
(``u_evict_in.ev0_used``), against signoff's window of 45.45 ps: the macro
buffers hung on higher nets load those nets with long wires, which delays
the registers below them.

The ctrl branch measured in the tree's two-corner session
----------------------------------------------------------

The route of this run read the ctrl registers 95.5 ps after the core
registers' mean at SS and 58.4 ps at FF (one-corner sessions on the flow's
extraction, ``mean_clock_arrival``), where the tree had reported 20.8 ps.
One-corner sessions on the tree's own database, with its estimated wires,
read the same lead, so the estimate was not at fault: in the tree's
two-corner session the ctrl clock's source latency came from one corner for
both, and the gate's output read 252.8 ps at both corners while its input
read 287.0 ps at the slow one. The gate balance now deletes the generated
clocks while it measures, so that the ctrl registers take the core clock
through their gate as the entry gates' registers do, and the constraints
are read again afterwards. A second tree on the same placement (3e6b272,
four threads) took 13 buffers off the ctrl gate's chain where the first took
10, and stopped 22.2 ps late, where the next buffer would have overshot:

==============================================  ==============  ==============
Ctrl mean less core mean, tree's estimate (ps)  67587c7         3e6b272
==============================================  ==============  ==============
SS, one corner loaded                           +96.7           +26.9
FF, one corner loaded                           +61.8           +24.1
Two-corner session (port clocks report)         +20.8           (not used)
Setup after the tree's repair (two-corner)      -36.9           -31.7
Hold after the tree's repair (two-corner)       -114.1          -47.9
==============================================  ==============  ==============

The second tree was not routed in this session.

Route
-----

The global route converged in 2 extra iterations with no overflow (540,407
um). The detailed route at ten threads, beside probes and CI on the same
machine, reached no violation after its eighth pass in 1 h 19 min (peak
19.2 GB), 462,728 um of wire:

======  ==========  ================
Pass    this run    release-67a4c07
======  ==========  ================
0       14,172      18,930
1       4,329       4,260
2       4,079       3,639
3       140         87
4       4           6
5       2           6
6       2           0
7       0
======  ==========  ================

ECO
---

``make eco`` ran one round (the run's own limit; the committed default is
three). The slow session read the route's extraction with only SS loaded,
as signoff does::

    eco_corner: before at slow
    worst slack max -40.56
    tns max -188.14
    worst slack min -68.15
    tns min -921.33

It split 4 clock nets over 55 ps, put 7 buffers on 6 nets over the slew
limit (among them the scan enable of the entry gates, 497.9 ps at their SE
pins), repaired 199 setup endpoints to the 20 ps margin (128 cells resized,
105 of them to a faster threshold voltage, and 6 pin swaps), and put 43 hold
buffers on the AXI inputs and scan paths. It left those 169 changed cells
unrouted for the fast session, which read the same extraction at FF
(-18.9 ps of hold, the AXI input ``write_word[9]``) and put in 191 hold
buffers, 140 of them on scan inputs in the west band between 0 and the
5 ps margin. The route then took up the 382 nets on the fast session's
cells, the 535 that arrived unrouted, and 5,042 nets whose low wires cover
a changed cell. Its first pass left 21,990 violations in 20 minutes, as
many as a whole first pass, and its third pass stopped::

    [ERROR DRT-1231] Pin u_issue_queue.entry_lines\[1152\]$_DFF_P_/SI does not have access point
    eco_route_changed: attempt 1 stopped on 1 pins without access; wires of 55 more nets taken up

The route then started again in the same session with 55 more nets taken
up: 24,227, 5,146, 4,049, 2,408 and 2,368 violations after its first five
passes, then 2,356 from the seventh to the sixty-fourth, each pass a minute
or so. The router's state after the error did not let it repair those.
This was the third way of routing only part of the design to fail (plan,
Routing), so the fast session now routes every net again by default
(1510fdb), as the first ECO did, once for both sessions of a round.

signoff on the flow's route
---------------------------

``signoff run --only slack,clocks,electrical`` on the flow's routed design,
before its ECO (``-D variant=base``), at four threads:

- clocks: every item passes. Clock-pin slew is 51.7 ps at TT on
  ``entry_lines[3580]/CLK`` (limit 60 ps; release-67a4c07 read 95.4 ps),
  the core port registers lie within 23.5 ps of the mean at SS (window
  45.45 ps), and the clock skew is 143.0 ps (152.7 ps). The check failed
  only on its pending row, which is removed.
- slack: setup -40.6 ps in func at SS on 17 endpoints (TNS -188.1 ps), the
  worst ``issue_line[35]`` into ``full_drop_seen``, then ``head_moved`` into
  ``staged_line``, ``cfg_la_thresh[2]`` into ``cache_data`` and
  ``rst_ctrl_n`` into the register file. No path from a macro read misses.
  TT and FF setup pass (+81.8 and +125.1 ps). Hold misses by 68.6 ps in
  shift at SS on the AXI inputs (the ctrl mean 95.5 ps after the core mean),
  and by 5.6, 7.1 and 13.9 ps in func at SS, TT and FF on scan inputs in
  the west band.
- electrical: ``read_word[8]/SI`` is under the limit now, but 51 pins at SS
  are over it: the scan enable pins of the entry clock gates, 60 loads on
  one net driven by a BUFx5 from the placement's repair, up to 0.498 ns.
  The tree's repair with its 20% margin did not see it in its estimate.

=========================================  ================  ================
signoff (ps)                                release-67a4c07   this run, route
=========================================  ================  ================
Setup, func, SS                             -55.2 (route)     -40.6
Setup endpoints missing, func, SS           (not read)        17
Clock-pin slew, TT                          95.4              51.7
Core port registers from the mean, SS       19.9              23.5
Clock skew                                  152.7             143.0
Pins over the slew limit, SS                1                 51
=========================================  ================  ================

release-67a4c07's route was not put through signoff; its -55.2 ps is the
one-corner session's figure, which matched signoff to the picosecond on
its ECO design.

signoff after the ECO round
---------------------------

``signoff run`` on the ECO's design (``-D variant=base-eco``, ten threads,
about 15 minutes), whose route had ended with 2,356 violations, with the
pending rows of 67587c7:

- slack: setup -18.4 ps in func at SS on 10 endpoints (TNS -76.6 ps), the
  worst ``rst_ctrl_n`` into ``cfg_la_thresh[4]``; shift-mode hold passes at
  every corner, so the AXI inputs are repaired; func hold -10.5 ps at FF on
  10 endpoints and -1.1 ps at TT on 2, scan inputs in the west band
  (``entry_lines[1423]`` into ``entry_lines[1558]/SI``).
- clocks: every item passes; the check failed only on its stale pending
  row, which 67587c7 still had.
- electrical: 4 pins over the limit at SS, the worst
  ``u_axi_regs.write_word[9]/D`` at 0.390 ns behind ``wire8366``; the entry
  gates' scan enable net is repaired.
- lvs: 5 wires of the database missing from the GDS, all on M2, from the
  unfinished route.
- design, structure, crossings, equiv, parasitics, corners, placement, grid,
  size, macros, sdc, constrained, exceptions, bench, coverage, power, rtl,
  ir and gatesim (24 runs on the final netlist) pass.
- routing: 24 items, 19 failing on the unfinished route (4,419
  corner-spacing markers on M3, 2,477 on M4, 491 on M2 and others); drc:
  the same route's markers in the judged rules (14,209 V1 enclosures by M2,
  1,581 M3 corner spacings and others); mutants and goals pass (the
  outline goal among them); record fails because setup and hold moved away
  from release-67a4c07's recorded figures by more than its tolerance.
- The verdict: ``SIGNOFF FAIL isere_spp-base-eco (not signed off): 21
  passed; failed: routing, drc, lvs, clocks, record; open: slack,
  electrical``.

Correction (release-22ca9d3): the ECO session wrote its database after
``extract_parasitics``, which takes the router's patches off the wires and
leaves stubs with a zero end extension. release-22ca9d3, whose ECO routes
ended with no violation, failed routing, DRC and LVS with the same kinds of
markers (14,110 V1 enclosures by M2, M2 objects missing from the GDS). So
the markers above come at least in part from that, not only from the
unfinished route; the route's own 2,356 violations stand.

=========================================  ==============  ===============
signoff (ps)                                flow's route    after the ECO
=========================================  ==============  ===============
Setup, func, SS (endpoints)                 -40.6 (17)      -18.4 (10)
Hold, shift, SS                             -68.6           met
Hold, func, FF (endpoints)                  -13.9 (44)      -10.5 (10)
Pins over the slew limit, SS                51              4
Clock-pin slew, TT                          51.7            (passes)
=========================================  ==============  ===============

Trees after the route
---------------------

Two more trees ran on the same placement while the ECO routed, four threads
each. Both measured the gate balance with the generated clocks deleted
(3e6b272); the first with the 20 ps setup margin, the second with 40 ps.
With one corner loaded their estimates put the ctrl branch within 27 ps of
the core registers, but the ctrl gate's enable check now missed, and so did
seven ``acc_addr`` input paths that had 34 ps in the first tree::

    -33.2 u_ctrl_clock_gate.u_icg/ENA
    -15.8 u_access_in.a0_addr[39]$_DFF_P_/D

The gate clocks about 110 ps before the core registers once balanced, and
its enable keeps 35% of the period after the input delay, less 81 ps of the
gate's setup, on a 150 ps wire from the pin by the south-west corner. A
fourth tree moved the gate beside ``clk_ctrl_en`` before the tree, but the
tree's database had it back by the register file (162.8, 28.6 um), with
the same balance figures. The balance therefore measures as before again
(f77c0f2), and the ECO repairs the shift hold that the late branch costs.
With the 40 ps margin, 63 endpoints stayed under 40 ps in the slow-corner
estimate against 157 with 20 ps, for 221 cells resized against 78.

What the route cost each endpoint
---------------------------------

Each endpoint's setup slack at SS was read from the tree's database with
its estimated wires and only the slow corner loaded, and from signoff's
timing of the flow's route (``sta.tsv``), for all 16,177 endpoints:

=====================================  ======  =====  =====  =====
Slack lost by the route (ps)           median  p90    p99    max
=====================================  ======  =====  =====  =====
All endpoints                          6.0     39.9   79.5   109.5
The 390 within 60 ps at the tree       16.2    36.4   51.3   81.7
=====================================  ======  =====  =====  =====

The worst tree slack was +0.5 ps in that session, and the 17 misses at the
route had between 21.1 and 41.2 ps at the tree. The worst,
``issue_line[35]`` into ``full_drop_seen``, launches from a leaf 63 ps
later than its capture leaf after the route. The tree's margin becomes
40 ps (plan, Clock tree), which a third tree on the same placement tests.

Hand-off views
--------------

``make views`` of e5c8434 ran on release-67a4c07's signed design (linked in
as ``VIEWS_VARIANT``), two threads: it wrote the GDS, the abstract, timing
models for SS, TT and FF (each in a session of its own), the synthesized
and final netlists, a parasitics file for each corner (one extraction, as
the kit has one set of rules), both modes' constraints, the sign-off
configuration with its limits, the pin order (289 pins) and the macro
placement. The models' contents were not checked against flat timing.
