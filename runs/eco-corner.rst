eco-corner: a timing ECO with one corner per session (probes, stopped)
======================================================================

The ECO of ``make signoff`` (``flow/scripts/eco.tcl``) repairs on the
extraction of the flow's route, in a session with the slow and the fast
corner loaded, and then routes every net again. Its repair therefore never
sees the wires that the design ends with, and its two-corner session mixes
the corners on the ctrl clock's source path (runs
`release-0b159c6 <release-0b159c6.rst>`_ and
`release-45f8dde <release-45f8dde.rst>`_). These probes try a second stage,
``flow/scripts/eco_corner.tcl`` (``make eco-corners``), that reads the
extraction of the routed design with one corner loaded, as signoff's
timing does. None of them reached the end of its route, so the stage is
not part of ``make signoff``. Probes c1 and c2 ran earlier, uncommitted
forms of the script (c1 with a 2 um neighbour halo, c2 with an exit before
its route); c3 and c4 ran it as committed in 8e2aa58, which takes up the
nets of the changed cells and of the cells that touch them.

The flow's extraction of release-45f8dde's ECO design (``6_final.spef``)
is the same file as signoff's ``parasitics/SS.spef`` of that run, byte for
byte after the date line; both use the kit's extraction rules.

Probe c1: release-45f8dde's ECO design, the constraints as they were
---------------------------------------------------------------------

A session with only the slow corner, the flow's extraction and
``constraints/flow.sdc`` of 67a4c07, four threads::

    eco_corner: before at slow
    worst slack max -67.13
    tns max -623.23
    worst slack min -32.99
    tns min -294.64

The setup figure is signoff's own (-67.131 ps in func at SS). Hold is not:
signoff read -65.3 ps in shift mode at SS on the AXI inputs into the
register file, and the flow's constraints, which count the inputs' minimum
from the ctrl mean less the ctrl lead, read -33 ps. The reason is in
signoff's worst path: shift mode launches the input from a core register's
early clock arrival (270.7 ps) and captures at a ctrl register's late one
(414.4 ps), and the two share only the top of the core tree. Counted from a
ctrl register, launch and capture share the whole ctrl tree, and the timer
credits its reconvergence pessimism. The session repaired setup (35
endpoints, 12 cells resized, 6 pin swaps, none left) and hold (23 buffers).
Its route was to take up the nets of the changed cells and of every cell
within 2 um of one (2,678 nets), but this design's own route had ended
after one pass with 18,867 violations, and the router stopped on the same
pin as the ECO of release-45f8dde had::

    [ERROR DRT-1231] Pin u_issue_queue.entry_lines\[71\]$_DFF_P_/SI does not have access point

It was stopped there; an unfinished route is no basis for an ECO.

Probe c2: the same design, new constraints and the clock split, no route
------------------------------------------------------------------------

``constraints/flow.sdc`` now sets the AXI inputs' shift-mode minimum as
shift mode does when one corner is loaded: 0 from a register near the core
mean, with ``-add_delay``. The session also split clock nets whose sinks
see over 55 ps of slew at SS (signoff's limit is 60 ps at TT). It stopped
before the route, by a copy of the script with an exit there::

    eco_corner: before at slow
    worst slack max -67.13
    worst slack min -66.59
    tns min -1199.20
    eco_corner: 75 clock nets over 55 ps; 74 split, 1 drivers moved

Hold now reads -66.6 ps against signoff's -65.3 ps. The repair fixed 2
slew misses (3 buffers), 35 setup endpoints and 119 hold endpoints (120
buffers); 210 cells changed. The one driver moved is ``delaybuf_12_core``,
whose one sink is the ctrl gate's clock pin at the end of a long wire
(79.7 ps of slew at TT in release-45f8dde).

To pick the limit, the clock-pin slews of release-45f8dde's routed design
were read at SS and TT in sessions of their own: where TT read over 30 ps,
SS read 1.06 to 1.51 times as much (median 1.26), and each of the 19
drivers over 60 ps at TT had a sink over 65.7 ps at SS.

Probe c3: release-67a4c07's flow route
--------------------------------------

The flow's routed design of `release-67a4c07 <release-67a4c07.rst>`_
(no violations left) with its extraction, before that run's ECO, at four
threads::

    eco_corner: before at slow
    worst slack max -55.15
    tns max -1841.07
    worst slack min -70.43
    tns min -1304.58
    eco_corner: 66 clock nets over 55 ps; 65 split, 1 drivers moved

The repair: 11 buffers on 8 nets for slew; 104 setup endpoints, all
repaired by 49 resized cells (11 larger, 38 to a faster threshold voltage)
and 8 pin swaps; 133 hold endpoints, 134 buffers, +5.07 ps left; 254 cells
changed. With the 2 um halo, 16,762 nets would have been taken up (16,155
of them beside a changed cell), so the session was stopped and started
again with neighbours only where they touch a changed cell: 2,753 nets,
2,146 of them beside one. The router's first pass then took 45.7 minutes
at four threads and 2 h 52 min of CPU, about what the flow's first pass
over every net took (3 h 12 min of CPU), and left 19,574 violations, most
of them shorts (1,957 on M2, 2,254 on M3, 1,741 on M4). It was stopped at
the start of the second pass, to give the cores back to release-67a4c07.

Probe c4: release-67a4c07's ECO design
--------------------------------------

The signed design of release-67a4c07 (after its ECO) with its extraction,
at 12 threads on an otherwise idle machine::

    eco_corner: before at slow
    worst slack max -68.63
    tns max -516.85
    worst slack min -69.71
    tns min -1313.85
    eco_corner: 64 clock nets over 55 ps; 63 split, 1 drivers moved

Setup and its TNS are signoff's to the picosecond (-68.626 ps, 516.8 ps
over 25 endpoints), and hold is within 1.2 ps of signoff's shift-mode
figure at SS (-68.5 ps). The repair changed 184 cells; the route took up
the 2,015 nets on them and on the cells that touch them, and its first
pass stopped at 40%::

    [ERROR DRT-1231] Pin u_issue_queue.entry_lines\[3006\]$_DFF_P_/SI does not have access point
    Error: eco_corner.tcl, 233 DRT-1231

Kept wires of other nets covered the access points of a pin whose net was
to be routed again, on a route with no violation, so taking up the
neighbours' nets does not make a partial route safe. Since a partial route
cost no less than a whole one in probe c3, ``eco_corner.tcl`` now takes up
every signal net, as ``eco.tcl`` does.

Probe c5: partial routes on release-67a4c07's ECO design
--------------------------------------------------------

The same design as c4, at eight threads, with the ECO as committed in
67587c7: only the nets on the 255 changed cells (643 nets, whose wires the
global route's incremental update had already removed) were routed again,
and a stop on a pin without an access point was to take up the nets on
that pin's cell and on the cells within 1 um of it and start again. The
repair now used the 20 ps setup margin (181 endpoints, 75 cells resized,
not all met) and the hold repair put in 115 buffers. The router stopped
twice, each time on a pin of a net that had not been touched::

    [ERROR DRT-1231] Pin u_issue_queue.entry_lines\[3006\]$_DFF_P_/SI does not have access point
    eco_route_changed: attempt 1 stopped on 1 pins without access; wires of 116 more nets taken up
    [ERROR DRT-1231] Pin u_issue_queue.entry_lines\[2643\]$_DFF_P_/SE does not have access point
    eco_route_changed: attempt 2 stopped on 1 pins without access; wires of 86 more nets taken up

The session survives the error and the route starts again, but each attempt
took about eight minutes and found a new pin, and the first pass's
violations rose from 1,988 to 8,145. The changed cells are legalized into
room that kept wires cross, mostly on M2 and M3 over empty sites, and those
wires then cover the new pins' access points. The probe was stopped in its
third attempt.

Probe c5c: the covering nets taken up as well
---------------------------------------------

The same session with the ECO of e0203d5, at five threads beside another
route: besides the 643 nets on the changed cells, every net whose M1 to M3
wires or V1 and V2 vias lie within 0.3 um of a changed cell lost its wires::

    eco_corner: 255 cells changed, 643 nets on them
    eco_corner: 3708 nets have wires over the changed cells
    Completing 100% with 21321 violations.
    [INFO DRT-0267] cpu time = 02:39:02, elapsed time = 00:33:03, memory = 15033.23 (MB), peak = 16510.61 (MB)

The first pass went through without a pin lacking access, where c5 had
stopped twice before 40%. It cost 2 h 39 min of CPU and left 21,321
violations, as much as the flow's first pass over every net. The probe was
stopped at the start of the second pass, to free the cores.

Probe c6: the fast session's view of the slow session's clock splits
--------------------------------------------------------------------

After closure-67587c7's ECO round, signoff read -10.5 ps of func hold at FF
on ``entry_lines[1558]/SI``, and the fast session, which had repaired hold
to +5.0 ps, read the same -10.50 ps after its route. Timed on the round's
routed extraction (``report_checks -path_delay min``, one corner, FF), the
capture clock of that register comes through ``clock_split_208``, a buffer
that the slow session added when it split the entry's leaf net over 55 ps at
SS::

     41.02   38.25   20.67  119.40 ^ clkbuf_0_u_issue_queue.g_entry[65].entry_clk/Y (BUFx8_ASAP7_75t_L)
    ...
             102.68   33.57  170.92 ^ clock_split_208/A (BUFx12_ASAP7_75t_L)
      6.72   12.51   27.95  198.87 ^ clock_split_208/Y (BUFx12_ASAP7_75t_L)
             13.22    1.54  200.42 ^ u_issue_queue.entry_lines[1558]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -10.50   slack (VIOLATED)

The slow session leaves its changes unrouted for the fast one, which reads
the round's input extraction. In that extraction the split net still holds
the wire to the sinks that it lost and none to the new buffer, so the fast
session timed the buffer's input with no wire: its capture clock reached the
register at 159.1 ps, against 200.4 ps after the route, and it read +31.46 ps
of slack and repaired nothing there.

The probe ran the fast session of that round again (``ECO_ROUTE=none``, one
thread, the same input database and list of changed cells) with two
changes to ``eco_corner.tcl``: every net is estimated from the placement
before the extraction is read, so that the extraction replaces the estimate
on each net that it holds, and the nets on the slow session's changed cells
are then estimated again from the placement (``est::estimate_parasitic_net``,
518 nets; the committed script gave the same readings). The same path then read::

     55.12  192.37 ^ clock_split_208/Y (BUFx12_ASAP7_75t_L)
      1.05  193.42 ^ u_issue_queue.entry_lines[1558]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     -3.82   slack (VIOLATED)

and the session's worst hold was -8.43 ps (TNS -90.84 ps) where it had read
-18.94 ps (TNS -143.18 ps) on other endpoints. Its hold repair started from
-8.429 ps, the extraction's reading, so the repair did not estimate the
other nets again, and no net was timed with wire load models (EST-0027 is
gone). It inserted 190 hold buffers and ended at +5.035 ps. The capture
clock still arrives 7.0 ps earlier than on the routed wire, so the 5 ps
hold margin leaves that endpoint about 2 ps short if the route matches the
closure run's. The route of this probe was not run: the probe checks the
session's reading only.

Probe c7: what to estimate, on release-22ca9d3's first round
------------------------------------------------------------

release-22ca9d3 ran ``make eco`` with the script of 22ca9d3, before c6. Its
first round's slow session repaired setup to +17.5 ps; after the round's
route the next slow session read -3.86 ps on ``head[7]`` and 26 endpoints
within the 20 ps margin. Timing sessions at SS (one thread, ``report_checks
-format end`` over 2,000 endpoints a group) compared each endpoint's slack
on the slow session's database, read three ways, with its slack after the
route. Over the endpoints within 40 ps before the route, scan inputs left
out:

=================================================  =====  ======  ======  ======
Slow session's database read with                  n      median  p10     worst
=================================================  =====  ======  ======  ======
the extraction only (new nets without wire)        188    -0.86   -5.26   -15.54
every new net estimated from the placement         193    -0.83   -5.22   -15.54
every net on a changed cell estimated              160    -1.18   -5.64   -15.54
=================================================  =====  ======  ======  ======

(route minus before, ps). With new nets estimated, the ctrl configuration
registers (``cfg_issue_thresh[0..7]`` and others) read -31.07 ps before
the route and -2.16 ps after it: the estimate gave their new nets 29 ps
more delay than the route did. So the estimate helps where a clock split
leaves a clock net's extraction stale (c6), but on signal nets it errs the
other way.

Two forms failed: with every net estimated before the extraction, a slow
session that split a clock net stopped in its slew repair::

    split_clock_nets: 2 clock nets over 55 ps; 2 split, 0 drivers moved
    [ERROR EST-0104] inconsistent parasitics state

and estimating single nets without that first estimate crashed the timer
(signal 11 in ``est::EstimateParasitics::computeAverageCutResistance``).
``eco_corner.tcl`` therefore writes the cells that a session adds beside
its database (``.new``), and only a session that receives new clock nets
estimates: every net first, then the extraction, then those clock nets
again. A session that receives none reads the extraction alone, as in
release-22ca9d3.

The ECO's slew repair had no margin. In the same round, the slow session
found 3 nets over the slew limit at SS and repaired them, and after the
route 26 pins were over it by up to 13.8 ps (4.3%). With
``ECO_SLEW_MARGIN`` 10, the slow session on that route found 5 nets to
repair where the script of 22ca9d3 found 2, and wrote a ``.new`` list of
the 7 cells that it added (two clock splits among them).

The fast session with the committed script on that slow session's output
(``ECO_ROUTE=none``, FF) estimated the 4 clock nets on the new cells, read
-1.80 ps of hold (TNS -4.90 ps), repaired 2 slew and 1 capacitance
violations, inserted 31 hold buffers to +5.013 ps and wrote its database.
Neither session was routed, so the effect on signoff's figures is not
measured yet.

What the probes show
--------------------

- A route of part of the design after an ECO costs about as much as the
  flow's whole route, and three ways of choosing that part failed (c4, c5,
  and the covering nets of c5c, which in closure-67587c7 stopped in its
  third pass and, restarted in the same session, ended with 2,356
  violations). ``make eco`` therefore routes every net again, once per
  round for both corners' sessions (1510fdb).
- With one corner loaded, setup at SS is signoff's to the picosecond, and
  with the new minimum so is the shift-mode hold of the AXI inputs (within
  1.3 ps). In the flow's two-corner ECO session the same route read -55.15
  ps of setup but -135.89 ps of hold, from the mixed corners.
- Repair on the routed design's own extraction clears setup and hold at SS
  before the route. After closure-67587c7's round, whose route was
  unfinished, signoff read -18.4 ps of setup at SS (from -40.6) and the
  shift-mode hold of the AXI inputs met.
- The detailed route after an ECO costs about as much as the flow's, even
  when most wires are kept, and keeping them can stop it (DRT-1231). So a
  stage that repairs in several sessions should route once, and the clock
  split belongs at the tree stage, where the flow's repair and route take
  it in at no extra cost.
- A session that times cells left unrouted by the session before must
  estimate the clock nets that a split changed: the extraction made before
  the change misses the wire to a new buffer (c6), and hold repair at the
  fast corner then passes misses to the route. Estimated signal nets read
  up to 29 ps slower than their route (c7), so only a session after a split
  estimates.
