release-72c58c0: make signoff with the ECO's database written before the extraction
===================================================================================

A clean clone of commit 72c58c0, with the build folder empty and an empty
HOME, ran ``make signoff NUM_CORES=12 ECO_ROUNDS=2 SIGNOFF_ARGS=--record``
once, from 14:11 to 16:20 (2 h 9 min, on a faster machine than
release-22ca9d3's 4 h 31 min; from 15:14 a second run shared it). It is the first whole run
of the ECO that writes its routed database before the extraction (6f502d0),
of the ECO margins of cb220f4 (setup 30 ps, hold 10 ps, slew 10%) and of
the estimate of split clock nets in the session after a split (6ff2f1b).

Synthesis, placement, tree and flow route
-----------------------------------------

Synthesis and placement are those of release-22ca9d3 (placement digest
a57f2593, 35,005 cells), and the tree stage read the same figures as there:
-14.2 ps of setup after its repair at a 40 ps margin (two-corner estimate),
the core port registers from -5.7 to +38.7 ps of the mean at SS. The global
route took 2.1 minutes with one extra iteration and no overflow (540,076 um).
The detailed route took 25.0 minutes at 12 threads (peak 19.9 GB) and ended
with 0 violations. The ECO's first slow session read the same route as
release-22ca9d3's, to the picosecond::

    eco_corner: before at slow
    worst slack max -34.79
    tns max -546.84
    worst slack min -67.15
    tns min -819.01

ECO
---

=================================  ==========================================  ==========================================
Session                            Round 1                                     Round 2
=================================  ==========================================  ==========================================
slow, read at SS                   setup -34.79 ps (TNS -546.84), hold         setup -216.24 ps (TNS -1057.74) at
                                   -67.15 ps                                   ``u_weights_pc.u_bank0`` ``addr_in[1]``,
                                                                               hold +10.31 ps
slow, repair                       11 slew buffers; 274 setup endpoints:       2 slew buffers; 74 setup endpoints: 46
                                   185 cells resized (140 to a faster          resized (27 by threshold voltage), 4 pin
                                   threshold voltage), 6 pin swaps, 1 clone,   swaps; setup stops at +18.49 ps
                                   setup stops at +18.65 ps on ``head[7]``     (``staged_line[22]``); 2 hold buffers;
                                   (RSZ-0062); 62 hold buffers; 242 cells      50 cells changed
                                   changed
fast, read at FF                   hold -14.03 ps (TNS -58.48)                 hold +2.14 ps
fast, repair                       792 hold buffers on 801 endpoints under     73 hold buffers on 72 endpoints
                                   the 10 ps margin
route (every net, 12 threads)      25.2 min; 15,012, 4,366, 3,985, 120, 6,     15,247, 4,411, 4,078, 83, 2, 2, then 0
                                   8, 8, then 0 violations                     violations
fast, read on its own extraction   hold +4.97 ps at FF                         hold +6.94 ps at FF
=================================  ==========================================  ==========================================

Between the rounds the setup at SS fell from the repaired +18.65 ps to
-216.24 ps. The cause is the fast session's hold repair, which sees only
FF: on the path of signoff's worst endpoint below, three HB4xp67 delay cells
take 336 ps at SS.

signoff
-------

``signoff run signoff/isere_spp.toml -D variant=base-eco -j 12 --record``
on the ECO's design::

    SIGNOFF FAIL isere_spp-base-eco (not signed off): 22 passed; failed: routing, drc, lvs, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
slack, setup                           -113.0 ps in func at SS on 8 of 16,082 endpoints, every
                                       one into the address of ``u_weights_pc.u_bank0`` (TNS
                                       -523.5 ps); +77.5 ps at TT and +121.0 ps at FF, both on
                                       ``pf_ready`` into ``head[7]``; shift +4.37 ns at SS
slack, hold                            met at every corner and in both modes: +6.9 ps at FF
                                       (``entry_lines[2127]`` into ``entry_lines[54]/SI``),
                                       +8.9 ps at SS, +11.4 ps at TT
clocks                                 pass: clock-pin slew 47.3 ps at TT (limit 60), core port
                                       registers within 22.3 ps of the mean (window 45.45), ctrl
                                       within 3.2 ps, skew 136.9 ps
electrical                             2 pins over at SS and TT, 1 at FF:
                                       ``u_axi_regs.read_word[8]/D`` at 0.661 ns of slew at SS
                                       (limit 0.32), driven over 115 um by ``wire9279``, an
                                       HB1xp67 that ``repair_design`` put in during the second
                                       slow session (25.7 fF on its output, limit 23.04)
routing                                every item passes (0 opens of 40,081 nets, 0 shorts, 0
                                       rule violations); failed only on its pending row
drc                                    0 violations of the deck (40,290 markers in the 18 rules
                                       that stock blocks break, not judged); the GDS holds every
                                       wire of the database; failed only on its pending row
lvs                                    every item passes (0 shorts, 0 opens, 0 wires missing from
                                       the GDS); failed only on its pending row
equiv, gatesim (24 runs), rtl          pass
power, ir                              pass: 107.4 mW on the workload at TT; drop 1.16% on VDD,
                                       0.96% on VSS
goals                                  pass, with the outline goal (20,087 um2, at most 20,300)
mutants, coverage, bench               pass (29 of 30 mutants caught, 100% lines and branches)
design, structure, crossings, macros,  pass
placement, grid, size, parasitics,
corners, sdc, constrained, exceptions
=====================================  ==========================================================

So the routing, DRC and LVS failures of release-22ca9d3 are gone with the
database written before the extraction: the three checks fail only because
their pending rows, which named those failures, had nothing left to cover.

The worst setup path at SS, from signoff's report (``timing/func/SS/setup.rpt``),
abridged::

    u_perceptron.u_weights_pc.writeback_word[0]$_DFFE_PP_/CLK          0.2982
    .../QN (SDFHx1_ASAP7_75t_L)                              0.0971    0.3953
    hold9289/Y (HB4xp67_ASAP7_75t_R)                         0.1322    0.5275
    hold8717/Y (BUFx4_ASAP7_75t_SL)                          0.0340    0.5616
    ... 7 logic cells ...
    hold8543/Y (BUFx4_ASAP7_75t_SL)                          0.0273    0.8255
    _35707_/Y (OR3x1_ASAP7_75t_SL)                           0.0206    0.8460
    hold9290/Y (HB4xp67_ASAP7_75t_R)                         0.0844    0.9304
    ... 6 logic cells ...
    hold8526/Y (HB4xp67_ASAP7_75t_R)                         0.1200    1.2124
    place3386/Y (BUFx2_ASAP7_75t_L)                          0.0509    1.2633
    u_perceptron.u_weights_pc.u_bank0.u_macro/addr_in[0]             1.2718 arrival
    u_weights_pc.u_bank0.u_macro/clk                                   1.2235
    clock uncertainty, CRPR, library setup                            1.1588 required
    slack                                                            -0.1130

The databases between the sessions show where each cell came from: the
first fast session put ``hold8526``, ``hold8543`` and ``hold8717`` in as
HB4xp67; the second slow session resized the last two to BUFx4 for setup and
left ``hold8526``; the second fast session put in ``hold9289`` and
``hold9290``. ``wire9279`` is in the second slow session's database and in
no earlier one.

Project checks
--------------

In the same invocation, on the ECO's design: ``make check-final`` passed
(SLVT 9.2% of cells, 8 chains of 945 and 946 flops with 1 lockup latch,
pins, layers and macros), and its planted SLVT fault failed as it should;
``make scan-sim`` and ``make four-state-sim`` passed on the final netlist,
and their planted faults failed as they should; ``make timing-final`` and
``make views`` wrote their results. Only the ``signoff run`` step failed.

What changed from it
--------------------

- dde12b7: the fast session repairs hold with buffers only, to 5 ps
  everywhere and then to 10 ps with the nets of the paths that the slow
  session left within 60 ps of setup at SS held; ``repair_design`` in the
  ECO uses no delay cells and keeps a 10% capacitance margin. Replayed
  without a route on this run's second round (the slow session as here,
  then the fast session and a slow session that only reads), the fast
  session put 5 buffers in its first pass and 68 in its second, and the
  slow session after it read +11.48 ps of setup at SS where this run read
  -216.24 ps. The route was not replayed.
- 632c603: the tree stage clocks ``head[7]`` later (``pf_ready`` into the
  head pointer, the worst setup endpoint of release-22ca9d3), +15.7 to
  +38.9 ps after the tree.
- The pending rows for routing, DRC and LVS are removed.
