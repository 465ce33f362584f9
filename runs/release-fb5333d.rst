release-fb5333d: the base signed off again, the strip stopped in its ECO
=========================================================================

A clean clone of commit fb5333d, with the build folder empty and an empty
HOME, ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` (both
revisions, base first; two ECO rounds, the Makefile's default from 6acf06a)
from 20:53. The base ended at 23:05 with every step passed. The strip's
layout then ran in the same invocation, and the invocation was stopped at
01:38 in the strip's first ECO round to end the working session, so it has
no exit status and the strip has no sign-off from it. Signoff's ``lock``
check ran and passed in this run; in release-1b8e77e's clone it had found
nothing to compare.

fb5333d differs from the base's release-1b8e77e by the strip's west band
(6acf06a, `strip-band <strip-band.rst>`_), the Makefile's ECO default of two
rounds (1b8e77e's run gave ``ECO_ROUNDS=2`` on its command line), and an
empty ``signoff/pending``.

Base
----

Every stage of the base repeated release-1b8e77e: the tree's database
(``4_cts.odb``, SHA-1 0474158a), the detailed route's (a1e16584), every
figure of both ECO rounds (slow sessions -35.56 and -4.23 ps at SS, fast
sessions -20.07 and -16.13 ps at FF), and the signed database
(``base-eco/6_final.odb``, SHA-1 ca28eb23, the same file as
release-1b8e77e's). So every figure of
`release-1b8e77e <release-1b8e77e.rst>`_ holds for this run, and
``runs/signoff.csv`` came out unchanged. ``signoff run`` ended::

    SIGNOFF PASS isere_spp-base-eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

28 checks where release-1b8e77e had 27: ``lock`` ran and passed here. Setup
+16.6 ps at SS (``pf_ready`` into ``head[5]``), +89.3 ps at TT, +125.3 ps at
FF; hold +7.9 ps at FF, +16.9 ps at SS, +13.1 ps at TT, in both modes;
clock-pin slew 45.4 ps at TT; routing, DRC (44 of 216 windows) and LVS
clean; drop 1.17%. ``make check-final`` (SLVT 9.1%), its planted fault,
``make scan-sim``, ``make four-state-sim`` and their planted faults all
passed in the same invocation, and ``make views`` wrote ``base-eco``'s
views. The pin order and macro placement of those views are committed in
``doc/handoff/base/``.

Then, in the same clone, ``signoff run signoff/isere_spp.toml -D
variant=base-eco --release --out build/signoff/release-base -j 3`` on the
same database (23:25 to 23:45)::

    SIGNOFF PASS isere_spp-base-eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passed: the 18 figures of ``runs/signoff.csv`` equal the
run's.

``make port-slacks`` did not exist at fb5333d. Its script
(``scripts/port_slacks.tcl``, committed after this run) was run on the
clone's signoff output for the base at SS, TT and FF; its figures are in
doc/integration.rst (Port budgets). At SS it read the same worst setup as
signoff, +16.6 ps from ``pf_ready`` into ``head[5]``.

Strip
-----

Placement kept the west band (10 um at 50%): 3,798 placeholders during global
placement, deleted after it. The tree stage read, as in strip-band::

    delay_late_registers: 10 clock nets stepped later, 0 taken back
    worst slack max 21.27
    port clocks: core slow: mean insertion 302.8 ps over 7462 registers; 205 port registers from -28.4 to +31.8 ps of it

The global route had no overflow at 580,156 um of guides (the strip's route
before the band, strip-route: 557,653 um; the base: 539,950 um). The detailed
route took 51.0 minutes at 12 threads (the base's: 30.2): 26,530, 8,599,
8,388, 1,161, 389, 258, 175, 57, 32, 25, 11, 7, 7, 3, then 0 violations.

``signoff run signoff/isere_spp_strip.toml -D variant=strip --only
frozen,goals,slack,clocks,electrical,routing,ir,power --out
build/signoff/strip-flow-route -j 3`` on the flow route, beside the
invocation (``goals`` errs there, since its figures come from checks that
``--only`` left out):

==========  ===================================================================
Check       Result on the flow route, before the ECO
==========  ===================================================================
frozen      pass: 0 changes to ports, logic, pins and pin order against the
            signed base
routing     pass: 0 opens, 0 shorts, 0 rule violations
power, ir   pass: 107.5 mW; drop 1.33% on VDD, 0.97% on VSS
slack       setup -163.5 ps at SS on 155 endpoints (the worst from
            ``u_perceptron.current[18]`` through ``_46150_``, an INVx1 that
            drives 40.7 fF with 0.650 ns of slew, into
            ``u_weights_confidence.writeback_data[8]``); hold -17.9 ps at FF on
            97 endpoints, -14.3 ps at SS in shift mode
clocks      clock-pin slew 225.1 ps at TT on one pin (``entry_lines[4200]/CLK``);
            core port registers within 40.0 ps of the mean at SS (window 45.45),
            ctrl within 4.8 ps; skew 159.0 ps
electrical  279 pins over the slew limit at SS, the worst 0.687 ns
            (``place5000/A``)
==========  ===================================================================

The band did what it was for at the tree, but the flow route of the strip
read worse than strip-route's (-96.3 ps at SS): the slews of its long nets,
which the tree's repair had judged on placement estimates, dominate.

The ECO's first round:

- slow session, read at SS: setup -163.49 ps (TNS -8,340.66 ps), hold
  -16.26 ps. It split 5 clock nets over 55 ps, put 55 buffers on 64 nets over
  the slew limit and resized 14 cells for them; setup repair then started at
  -88.27 ps (``full_drop_seen``), resized 355 cells (289 by threshold
  voltage) and put 4 buffers in, and stopped at +0.90 ps by its own count on
  ``staged_line[32]`` (RSZ-0062), against its 30 ps target; 56 hold buffers;
  441 cells changed.
- fast session, read at FF: hold -17.89 ps (TNS -278.69 ps); 216 buffers to
  5 ps, then 552 to 10 ps with the 1,366 nets of the 372 paths within 60 ps
  of setup held (RSZ-0064 left some endpoints within the margin); 768 cells
  changed. Its route of every net (37,220 nets taken up) left 30,360,
  11,631, 10,352, 2,665, 1,807, 1,332, 1,035, 877, 701, 581, 337 and 245
  violations after its first twelve passes, from about 00:18 to 01:38 (the base's
  ECO routes ended at 0 after eight passes, in about 26 minutes).

The invocation was stopped at 01:38, in the thirteenth pass of that route,
to end the working session without a run going. So no strip sign-off,
views, project checks or ``--release`` run exist from this run, and the
second ECO round did not start.

The staged-line paths
---------------------

OpenSTA at SS on the slow session's database and extraction
(``7_eco_1_slow.odb``) read ``pf_ready`` into ``staged_line[32]`` at +2.3 ps.
Its data path goes from ``pf_ready`` (west edge, y = 59.6 um) through the OR3
``_37599_`` at y = 58.9 um to ``place5048`` at y = 33.5 um, then 75 um north to
``place5046`` at y = 108.3 um (27.5 ps of wire, 86 ps of slew at its input),
then to the register at y = 112.0 um: the placement's buffer tree of this
enable roots at the southern group of the 48 staged-line registers and
reaches the northern group through it. The strip may not remove buffers, so
neither the tree stage nor the ECO can rebuild that tree, and resizing alone
stopped there. The capture register's clock came 25.5 ps before that of the
input delay's reference register at SS in that database, and the tree stage
had it 22.5 ps after the mean at FF; the tree's useful-skew step keeps port
registers within 25 ps after the mean and steps by about 30 ps, so it left
the register where it was.

What comes next for the strip
-----------------------------

- The fan-out of the staging enable behind ``pf_ready``: a buffer tree rooted
  at the OR3, with branches north and south, is buffering and may be built by
  the strip; the placement's tree is the flow's repair of that net.
- Slew on the flow route: the long nets that the tree stage judged on
  placement estimates cost the flow route 163 ps before the ECO's slew
  repair. The worst, ``_46150_`` (INVx1) at (65.0, 45.9) um on the north
  edge of the pattern table's bank 0, drives ``_46152_`` beside it and three
  gates at (39.3 to 39.6, 17.8 to 18.4) um, west of that macro: 53 um apart,
  and 40.7 fF on the route. The base's tree database has the same net over
  a similar span, from (60.2, 45.1) um to (36.7 to 43.0, 18.9 to 19.2) um,
  and the base's signoff found no slew miss. The route gave that net
  196.6 um of wire in the strip's flow route against 52.9 um in the signed
  base (``dbWire`` length on each ``6_final.odb``): a detour of the detailed
  route, whose first pass left 26,530 violations in the strip against
  14,354 in the base. The strip's congestion near the north-west corner of
  the pattern table's bank 0 has not been mapped yet.
- The routes of the strip converge slowly (15 passes for the flow route,
  over 12 for the ECO's, against 6 and 8 in the base): the congestion of the
  strip's core, narrowed and with the west band, is to be mapped at global
  route before the next layout.
- Then the strip's ECO, sign-off and views, and release 1.0: one ``make
  signoff`` of both revisions and ``signoff run --release`` on both.
