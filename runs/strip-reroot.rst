strip-reroot: the strip's ECO re-roots buffer branches that double back
=======================================================================

The strip's third attempt at setup. The first (`strip-route
<strip-route.rst>`_) routed the strip as placed; its ECO's slow session
stopped at -24.0 ps on ``staged_line[2]``. The second (`strip-band
<strip-band.rst>`_, routed in `release-fb5333d <release-fb5333d.rst>`_) kept a
west band half free for the tree's buffers; its slow session stopped at
+0.90 ps on ``staged_line[32]``, against its 30 ps target, and the run was
stopped in the route of that round. Both stopped on the staging enable behind
``pf_ready``, and both ECO routes converged slowly.

The limiter: the staging enable's buffer tree
----------------------------------------------

On release-fb5333d's strip route, OpenSTA at SS on the slow session's
database read the path from ``pf_ready`` into ``staged_line[32]`` through the
OR3 ``_37599_`` at y = 58.9 um, then ``place5048`` (BUFx12f) at y = 33.5 um,
then 75 um north to ``place5046`` (BUFx24) at y = 108.3 um, 27.5 ps of wire
with 86 ps of slew at its input, then the register at y = 112 um. The branch
to the northern staged-line registers leaves the tree beside the southern
ones. Placement's repair built that tree; the strip may not remove buffers,
so neither the tree stage nor the ECO's repair could rebuild it.

The change (86e0e41)
--------------------

``flow/scripts/reroot_buffers.tcl``, called in the ECO's slow session after
the clock-net split and before slew and setup repair, where the flow
configuration gives ``ECO_REROOT_DETOUR`` (the strip's: 20 um). On each path
within the setup margin (30 ps), where a buffer B1 feeds a buffer B2 and the
route from B1's driver D through B1 to B2 is longer than the span from D to
B2 by more than 20 um, a new buffer (``ECO_REROOT_BUFFER``, BUFx6f) beside D,
fed from D's net, takes over B2's input. Branches of one B1 that leave for the
same D share one new buffer. Only BUF cells move (not the HB delay cells of
hold repair), only where B1 keeps other loads, never on clock or dont-touch
nets. The change only adds buffers, so it stays inside the strip's "resize
and buffer"; the base's configuration does not set it, and the base's ECO is
unchanged.

A first version moved B2's input onto D's net itself. Its trial read the same
repair result as the second, but it would put the 50 um branch's wire on the
OR3, which also starts the paths into the head registers; it also crashed
when it estimated the moved nets from the placement
(``computeAverageCutResistance``, as the clock split's comments note), so the
moved and new nets keep the round's extraction until the route.

Trial on the slow session
-------------------------

The slow session of the first ECO round, run alone on release-fb5333d's
strip route (``7_eco_0.odb`` and its extraction) at twelve threads::

    reroot_buffers: reroot_1 takes place4381 from net4382, 109.4 um through place4384 against 83.2 um direct
    reroot_buffers: reroot_2 takes place4571 from net4570, 93.8 um through place4572 against 64.3 um direct
    reroot_buffers: reroot_3 takes place5046 from net5046, 102.1 um through place5048 against 51.3 um direct
    reroot_buffers: reroot_3 takes place5045 too, 101.2 um through place5048 against 51.0 um direct
    reroot_buffers: 4 branches taken to their root by 3 new buffers on 322 paths within 30 ps of setup

Setup repair then stopped at +4.45 ps by its own count on ``head[7]``
(RSZ-0062), where release-fb5333d's stopped at +0.90 ps on
``staged_line[32]``; 389 cells changed (441 there). These slacks read the
round's input extraction, without wires on the new nets, so they are
estimates until the route. OpenSTA on the trial's database read ``head[7]``
at +5.9 ps: ``pf_ready``, the OR3, a NAND2 26 um south at (7.1, 32.4) um, an
OR2x6 at (26.5, 27.0) um and three gates beside the register at (28.4, 25.4)
um; the register's clock arrives 40.4 ps before the input delay's reference
register.

The ECO run
-----------

In release-fb5333d's clone, on the strip route that its run wrote
(``strip/6_final.odb``), with the clone updated to 86e0e41, ``make eco VARIANT=strip
NUM_CORES=12`` from 02:25. The first round's slow session repeated the trial
above (389 cells changed; 373 endpoints within 60 ps of setup). The fast
session read hold at -17.89 ps at FF, put 768 cells in or changed them, as in
release-fb5333d, took up the wires of 37,336 nets and routed from the
guides. Its detailed route left::

    30778 11526 10623 2884 1859 1472 1297 1065 1003 953 605 430 338 299 245
    204 201 449 316 206 197 192 188 188 167 1429

violations after its first 26 passes (DRT-0199), at about ten minutes a pass
from the tenth on; release-fb5333d's route of the same round, before the
change, read 30,360 to 245 over its first twelve passes. The run was stopped
at 06:48, in the 27th pass, to end the working session without a run going:
the route had not converged, so this attempt has no routed database, no
extraction and no sign-off, and its slacks are the slow session's estimates
above.

Why the strip's routes converge slowly
--------------------------------------

Figures from the flow's own logs (global placement, global route, detailed
route) of the three routed layouts of the same netlist. strip-route's record
quotes its detailed route's counts from another line of the router, hence
16,358 there for the first pass:

=========================  ============  ===============  ==================
Figure                     Base          Strip, no band   Strip, 10 um band
                           (fb5333d)     (strip-route)    (fb5333d)
=========================  ============  ===============  ==================
Placement target density   0.67          0.72             0.77
(GPL-0023, raised from
0.62 by the placer)
First congestion estimate  1.180         1.277            1.318
(GPL-0047)
Global-route wire (um)     539,950       557,653          580,156
M2 / M3 use of derated     50.2 / 55.2%  54.8 / 62.5%     54.5 / 63.6%
capacity (GRT-0096)
Extra global-route         1             5                10
iterations
Violations after the       19,339        21,705           26,530
first detailed-route pass
(DRT-0199)
Detailed-route passes      6             6                15
=========================  ============  ===============  ==================

The strip has the same cells and macros in 5.3% less core; the macro rows
reach its east edge, where the base kept a 10 um column free of macros
(macros end at x = 161.68 um in a core to 171.94 um; in the strip at
162.83 um in a core to 162.86 um). The band's placeholders took another
570 um2 from global placement, which raised its density target from 0.72 to
0.77. So the band, which gave the tree +42.6 ps, also cost the route: more
wire, more congestion, more than twice the passes, and a flow route 67 ps
worse at SS (-163.5 against -96.3 ps).

Routing only the changed nets
-----------------------------

The ECO's fast session routes every net again from the guides
(``ECO_ROUTE=all``). Beside the run below, its other mode
(``ECO_ROUTE=changed``: the changed nets and those whose wires cover the
changed cells) ran at three threads on the trial's slow-session database: it
took up 1,515 changed and 10,713 covering nets, and its route read 44,222,
8,662 and 6,136 violations after its first three passes in 90 minutes, where
the full route read 30,778, 11,526 and 10,623. It was stopped there: its
counts gave no sign of a faster convergence for the strip.

What comes next
---------------

- The strip's ECO route is what no attempt got past: a route of every net
  from the guides after the first round's 389 slow-session changes and 768
  hold cells read 1,429 violations after 26 passes (167 after 25), where each of the base's
  ECO routes ended at 0 after eight. The fast session repairs the strip's
  97 hold misses at FF (worst -17.9 ps) to a 10 ps margin with 768 cells;
  whether fewer of them would let the route converge has not been tried.
- Three attempts have missed the strip's setup, clock-pin slew and slew
  targets, so by the release's rule these stay in ``signoff/pending`` and
  the release goes on from the strip's best routed database, with the
  README saying that it is not signed off. The best routed strip is
  strip-route's flow route (no west band, -96.3 ps at SS); the committed
  configuration keeps the band, whose flow route read -163.5 ps.
- ``make signoff REVISIONS=strip ECO_ROUNDS=0`` would sign the flow route
  itself: with no round, the ECO target copies the route into the ECO's
  variant and writes its report and GDS (read from the Makefile, not run).
