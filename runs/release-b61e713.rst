release-b61e713: the base signed off on the RTL of 39e8c5d
===========================================================

A clean clone of commit 0dcb1eb, with the build folder empty and an empty
HOME, ran ``make gds VARIANT=base NUM_CORES=8`` from 21:16. Once the base's
tree stage had started, a script ran ``make gds VARIANT=strip NUM_CORES=6``
in the same clone, with ``STRIP_BASE`` naming the base's results (so that
the base's placement was not asked for again). Before the base's route
ended, the clone was brought to b61e713, whose flow inputs up to the route
equal 0dcb1eb's (the commits between them change the ECO's scripts, its
configuration and documents), and a script then ran ``make signoff
REVISIONS=base NUM_CORES=8 SIGNOFF_ARGS=--record``, which found the flow's
stages done and ran the ECO. Synthesis, placement, tree and route repeat
release-bd7f178 exactly: the tree stage's report read the same -95.98 ps
and -133.69 ps, and both detailed routes took the same passes (base 20,262,
5,130, 4,727, 281, 9, 5, 3, 3, 0 in 40.6 minutes; strip 24,931, 7,501,
6,873, 619, 84, 13, 10, 10, 0 in 72.0 minutes at six threads).

ECO, rounds 1 and 2 (b61e713)
-----------------------------

b61e713 adds one step to the slow session (``flow/scripts/eco_late_registers.tcl``):
after its setup repair, registers left under the 30 ps margin are clocked
later by the tree stage's rules, with port registers allowed up to 35 ps
after the mean on the route's extraction. The tree stage had left the
issue queue's head registers where they were: read at SS alone on its
database, they sat 0.4 to 1.4 ps after the mean, and the tree's limit of
25 ps left no room for its 30 ps step.

- Round 1, slow session at SS: setup -47.68 ps, hold -58.42 ps; 2 clock
  nets split, 7 buffers on 6 nets for slew, setup repaired to +3.80 ps by
  its own count (RSZ-0062, on ``head[3]``), then::

      eco_delay_late_registers: u_issue_queue.head[3]$_SDFFE_PN0P_ steps: setup 3.8, launch 127.5, hold 69.9 ps
      ...
      eco_delay_late_registers: 8 registers under 30 ps, 8 stepped later on 2 clock nets

  and 56 hold buffers. Fast session at FF: hold -12.94 ps, 211 then 651
  hold buffers, every net routed again (21,211, 5,282, 4,760, 217, 7, 2, 2,
  0 violations, 38.4 minutes); after it, hold +3.72 ps at FF.
- Round 2, slow session: setup -61.70 ps before its slew repair (3 buffers
  on 4 nets, 1 cell resized), then repaired to +29.84 ps by its own count
  (RSZ-0062, on ``head[6]``, now 20.7 ps after the mean); no register
  left to step (``head[6]`` and ``head[7]`` stayed as port registers at
  +20.7 and +20.8 ps). Fast session: hold +3.72 ps, 1 then 91 hold buffers,
  the route again (21,148, 5,329, 4,546, 300, 5, 1, 1, 0); after it, hold
  +5.33 ps at FF.

``signoff run`` on the second round's design (the whole run was stopped
before its DRC and simulation checks ended, once the third round was
decided):

- slack: passed; setup +19.8 ps at SS in func, hold +5.3 ps at FF. The
  pending row ``isere_spp:slack`` failed the check, having nothing under it.
- electrical: 10 pins over the slew limit at FF alone, in both modes, the
  worst ``u_issue_queue.entry_lines[717]$_DFF_P_/D`` at 0.3232 ns (limit
  0.32 ns); all of them on ``net9458``, which ``wire9460`` (BUFx16f) drives
  into 36 D pins of the queue's entry lines. The second round's slow session
  put that buffer in, for ``net5129`` at 316.6 ps at SS; on the route it
  read 313.1 ps at SS and 323.2 ps at FF.
- every other check that had ended passed.

ECO, round 3
------------

A first third round (9eb7bfa, with ``make eco VARIANT=base NUM_CORES=8
ECO_FROM=2``) found nothing to repair at SS (setup +19.79 ps, hold
+19.67 ps). Its fast session read the 10 pins at FF, and ``repair_design``
reported 4 slew violations and changed no cell (``EST-0027``: no estimated
parasitics, wire load models), so the round was stopped during its route.
ae28fff adds the fast session's split of signal nets over 320 ps on the
extraction (``flow/scripts/split_signal_nets.tcl``); read at FF alone in
sessions of their own, the inputs of the first two fast sessions had no
such net, so that those rounds are as they ran. The third round was taken
up again at ae28fff with ``make eco VARIANT=base NUM_CORES=8 ECO_FROM=2``:

- slow session: nothing to repair at SS;
- fast session: ``split_signal_nets: 1 signal nets over 320 ps; 1 split``
  (``net9458``), then ``repair_design`` with 3 slew violations found and no
  cell changed, 60 hold buffers (to the 10 ps margin), 61 cells changed in
  all, and the route again: 21,153, 5,443, 4,642, 367, 24, 11, 8, 8, then 0
  violations in 46.0 minutes. After it, at FF: setup +126.39 ps, hold
  +8.26 ps, no pin over the slew limit.

Sign-off
--------

``signoff run signoff/isere_spp.toml -D variant=base-eco --record`` on the
third round's design, with the base's pending rows removed (336ef87)::

    SIGNOFF PASS isere_spp-base-eco: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack: setup +18.4 ps in func at SS (``pf_ready`` into ``head[6]``),
  +95.7 ps at TT, +126.9 ps at FF; hold +8.3 ps at FF, +19.1 ps at SS,
  +13.1 ps at TT, the same in shift mode; shift-mode setup at least
  4.21 ns.
- electrical: no pin over; the worst slew 0.2851 ns at SS (``_37839_/B``),
  0.2762 ns at FF (``entry_lines[1981]/D``), against 0.32 ns; the worst
  capacitance 17.44 fF at FF against 23.04 fF.
- clocks: clock-pin slew 47.5 ps at TT (limit 60); core port registers
  within 22.4 ps of the mean at SS (``head[0]``, stepped by the ECO), 22.8
  at TT and 24.3 at FF (window 45.45); ctrl within 2.8 ps; skew 166.8 ps.
- routing, DRC (0 violations on 44 of 216 windows), LVS: pass.
- ir 1.087% on VDD and 0.963% on VSS; power 107.6 mW; equiv (7,564
  registers, 89 outputs, 925 macro inputs), gatesim (twelve runs on the
  synthesized and the final netlist, from three random starts and all
  ones), bench (15 of 15), coverage (698 of 698 lines, 330 of 330
  branches), mutants (29 of 30, the listed survivor) and the rest: pass.
- placed cells 40,144, cell area 6,440.2 um\ :sup:`2`, wire 464,616 um.

``record`` wrote the base's 16 figures to ``runs/signoff.csv``, committed
with this record. ``signoff run`` with ``--release`` (which the command
runs only apart from ``--record``) then passed on the same design::

    SIGNOFF PASS isere_spp-base-eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A script in the clone then ran the steps of ``make signoff-revision`` after
the ECO for both revisions, and each passed: ``make check-final`` (base:
40,144 cells, SLVT 9.3%; strip: 38,985 cells, SLVT 9.2%; the floorplan and
scan check, with the strip's pins and chains against the base's), its
planted fault, ``make scan-sim`` and ``make four-state-sim`` on each final
netlist and their planted faults, ``make timing-final``, ``make
port-slacks`` (base: setup +18.4 ps at SS from ``pf_ready``, hold +13.2 ps
at FF from ``acc_addr[32]``; strip: -29.4 ps at SS from ``acc_addr[37]``)
and ``make views``. The pin and macro files of both are byte for byte those
of release-bd7f178. ``make routed-image VARIANT=base-eco`` drew the layout
picture in the README.

Strip
-----

The strip's flow route is release-bd7f178's (the same route passes), and
``signoff run`` on ``strip-eco`` read the same figures::

    SIGNOFF FAIL isere_spp_strip-strip-eco (not signed off): 26 passed; failed: record; open: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults

- open, as its pending rows say: setup -147.0 ps at SS on 154 endpoints
  (``head_moved`` into ``staged_line[38]``), hold -13.4 ps at FF, -18.0 ps
  at SS in func and -46.8 ps at SS in shift mode; 154 pins over the slew
  limit at SS (worst 0.4539 ns, the ``scan_en`` inputs of the issue
  queue's clock gates).
- record: ``runs/signoff.csv`` had no row for the strip. A second run with
  ``--record`` wrote its 16 figures, committed with this record, and ended
  ``SIGNOFF OPEN`` (26 passed; open: slack, electrical).
- passed: frozen (ports, logic, pins and pin order against the base's
  third-round ``base-eco``, 0 changes), clocks (clock-pin slew 54.8 ps at
  TT, core port registers within 37.5 ps of the mean at SS), routing, DRC
  (0 on 41 of 204 windows), LVS, ir (1.44% on VDD, 0.97% on VSS), power
  (107.6 mW), goals, equiv, gatesim, bench, coverage, mutants.

Local CI
--------

``.ci/run`` on a clean clone of 336ef87 with an empty HOME and
``NUM_CORES=2``, beside the base's third ECO round: passed in 1,210 s.
