release-bd7f178: both revisions rebuilt on the RTL of 39e8c5d, neither signed off
=================================================================================

The RTL change of 39e8c5d (both resets drop owed AXI responses when the
``rst_core_n`` pin is low at a ctrl edge with ``rst_ctrl_n`` low; its
commit names the failing bench run) changed the synthesized netlist, so
both revisions were laid out again from it.

A clean clone of commit bd7f178, with the build folder empty and an empty
HOME, ran ``make signoff REVISIONS=base NUM_CORES=8 SIGNOFF_ARGS=--record``
from 16:30. In the same clone, once the base's placement was saved, a script
ran the strip at six threads beside it: ``make gds`` and ``make eco`` with
``VARIANT=strip NUM_CORES=6`` and ``STRIP_BASE`` naming the base's results
(so that the base's placement was not asked for again), then, once the
base's signed-off design existed, the steps of ``make signoff-revision``
after the ECO (``signoff run`` with ``--record``, ``check-final``, the two
simulations and their faults, ``timing-final``, ``port-slacks``,
``views``). bd7f178's Makefile gives the strip no ECO round.

An earlier clone of 39e8c5d, started at 15:53, stopped in both revisions'
tree stage: ``balance_clock_gates.tcl`` gave the second buffer ahead of one
clock gate the name of the first, and ``dbInst_create`` returned NULL
(fixed in 92c35e9). Between the two clones only that script, the Makefile's
strip ECO default and documents changed.

Base
----

The netlist's cells grew by the new gates, so the outline, which follows
from the starting utilization, came out 171.018 by 113.940 um of core
(release-fb5333d: 170.856), a die of 20,106 um\ :sup:`2` (limit 20,300).

The tree stage's own report, with both corners loaded, read setup
-95.98 ps and hold -133.69 ps. The new paths from ``rst_core_n`` into the
response registers of ``u_axi_regs`` led both lists, and OpenSTA on the
tree's database showed why: with both corners loaded, the generated
``ctrl`` clock's path up to its clock gate took the fast corner's delays in
the slow corner's setup check and the slow corner's in the fast corner's
hold check. Read one corner at a time, as signoff and the ECO read them,
the path from the pin into ``s_axi_rvalid`` met setup at SS and hold at FF
with room (the ctrl registers' clock comes about 92 ps after the core mean
at SS and 47 ps at FF). The tree's hold repair inserted 794 buffers, none
on those paths.

The global route had no overflow at 540,593 um of guides. The detailed
route took 32.7 minutes at eight threads: 20,262, 5,130,
4,727, 281, 9, 5, 3, 3, then 0 violations. The ECO, two rounds:

- round 1, slow session at SS: setup -47.68 ps, hold -58.42 ps (AXI
  address registers); 2 clock nets split, slew repaired on 6 nets, setup
  repaired to +3.8 ps by its own count (RSZ-0062 on ``head[3]``), 56 hold
  buffers; fast session at FF: hold -13.08 ps, 209 then 652 hold buffers,
  every net routed again: 21,070, 5,148, 4,671, 265, 14, 6, 6, 0;
- round 2, slow session at SS: setup -61.67 ps before its slew repair
  (3 buffers on 3 nets), then -3.8 ps, repaired to +4.1 ps by its own count
  on ``head[3]``; fast session: hold +4.21 ps, 91 hold buffers, the route
  again: 21,315, 5,609, 4,819, 239, 21, 12, 12, 0.

``signoff run`` on ``base-eco``::

    SIGNOFF FAIL isere_spp-base-eco (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack: setup -4.0 ps in func at SS on 3 of 16,082 endpoints, from
  ``pf_ready`` into ``head[3]`` (the path: input buffer, OR3, two buffers,
  NAND2, a buffer, OR2, NAND2, OA211; 220 ps after the input delay), whose
  capture clock comes 47.3 ps before that of the input delay's reference
  register; +79.3 ps at TT, +122.3 ps at FF; hold +8.5 ps at FF, +19.7 ps
  at SS, +13.9 ps at TT, in both modes.
- electrical: 10 pins over the slew limit at every corner, the worst
  ``_53832_/A`` at 0.343 ns at SS (limit 0.32 ns); capacitance within its
  limit.
- passed: clocks (clock-pin slew 46.3 ps at TT, core port registers within
  21.7 ps of the mean at SS, ctrl within 3.0 ps, skew 167.3 ps), routing,
  DRC (0 violations on 44 of 216 windows), LVS, ir (1.09% on VDD, 0.96% on
  VSS), power (107.6 mW), goals, equiv, gatesim, bench (15 of 15 items),
  coverage (698 of 698 lines, 330 of 330 branches), mutants (29 of 30, the
  listed survivor) and the rest.

``record`` wrote 16 figures to the clone's ``runs/signoff.csv``; since the
design did not pass, they are not committed. The project's checks passed in
the same invocation: ``make check-final`` (40,079 cells, SLVT 9.2%, the
floorplan and scan check), its planted fault, ``make scan-sim`` and ``make
four-state-sim`` on the final netlist, and their planted faults. ``make
port-slacks`` read the same worst setup as signoff (-4.0 ps, ``pf_ready``
into ``head[3]``), and ``make views`` wrote ``base-eco``'s views.

A third ECO round was taken up on a copy of the clone at 155ebbc, with
``make eco VARIANT=base NUM_CORES=8 ECO_FROM=2``. Its slow session read
setup -4.00 ps and hold +19.69 ps at SS, then stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_42294_/Y' and net '_17696_' at grid (15675, 31065): found route to 1 pins, expected 2

``_42294_`` is the OR2 on the failing path. A second try, on another copy
of the clone with an uncommitted change that was then dropped, took the
third round up with the setup repair's ``-skip_buffering`` and
``ECO_ROUTE=changed`` (the changed nets and the 272 nets over the 12
changed cells routed again): the slow session stopped at -0.31 ps by its
own count (RSZ-0062), and, since ``ECO_ROUTE`` given on make's command line
also reaches the slow session (a fault of the Makefile's ECO loop, which
means to give that session ``ECO_ROUTE=none``), it routed its changes
itself and then read -3.67 ps at SS. The fast session was stopped and
signoff was not run on it. So the base stands at its second round, and
the Makefile keeps two rounds (d1a7340).

Strip
-----

The strip's outline follows from the same netlist: 161.892 by 113.940 um of
core (55.06% starting utilization), a die of 19,046 um\ :sup:`2` (at most
19,224). Its tree stage read setup -41.73 ps with both corners loaded, and
put 205 core port registers from +3.2 to +44.7 ps of the mean at SS. The
global route had no overflow at 567,328 um of guides. The detailed route
took 66.3 minutes at six threads: 24,931, 7,501, 6,873, 619,
84, 13, 10, 10, then 0 violations.

``signoff run`` on ``strip-eco`` (the flow route, no ECO round)::

    SIGNOFF FAIL isere_spp_strip-strip-eco (not signed off): 25 passed; failed: clocks, record; open: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults

- open, as the pending rows then said: setup -147.0 ps in func at SS on
  154 endpoints (``head_moved`` into ``staged_line[38]``), hold -13.4 ps at
  FF on 75 endpoints, -18.0 ps at SS in func, -46.8 ps at SS in shift mode;
  154 pins over the slew limit at SS, the worst 0.454 ns on the
  ``scan_en`` inputs of the issue queue's clock gates.
- failed only on the pending list itself: the rows for ``clocks`` and
  ``record`` had nothing under them and were removed (d1a7340). Clock-pin
  slew was 54.8 ps at TT (limit 60), core port registers within 37.5 ps of
  the mean at SS (window 45.45).
- passed: frozen (ports, logic, pins and pin order against the base's
  ``base-eco``), routing, DRC (0 on 41 of 204 windows), LVS, ir (1.44% on
  VDD, 0.97% on VSS), power (107.6 mW), goals, equiv, gatesim, bench,
  coverage, mutants.

``make check-final`` on ``strip-eco`` passed SLVT (9.2% of 38,985 cells) but
failed the two pin items that compare with the base, since ``strip-eco``
had no copy of the base's floorplan; ``make eco`` now copies it (4b2c569).
Run again in the clone with the copy in place, the check passed on every
item: 247 west and south pins as in the base, the 42 east pins at
x = 164.052 um in the base's order and layers, 55.06% starting utilization,
the chains in the base's order. ``make scan-sim``, ``make four-state-sim`` and their
planted faults passed; ``make port-slacks`` read -29.4 ps at SS from
``acc_addr[37]`` into ``a0_addr[37]``; ``make views`` wrote ``strip-eco``'s
views.

Local CI
--------

``.ci/run`` on a clean clone of 67fa8cc with an empty HOME and
``NUM_CORES=1``, beside both revisions: passed in 1,084 s.
