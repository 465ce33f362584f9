release-1b8e77e: the base signed off
=====================================

A clean clone of commit 1b8e77e, with the build folder empty and an empty
HOME, ran ``make signoff REVISIONS=base NUM_CORES=12 ECO_ROUNDS=2
SIGNOFF_ARGS=--record`` once, from 16:31 to 18:39 (2 h 8 min), without a
stop or a second invocation. A three-thread route of the strip ran beside it
in another build. ``signoff run`` ended::

    SIGNOFF PASS isere_spp-base-eco: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and every later step of ``make signoff`` passed, so the invocation ended
with status 0. ``ECO_ROUNDS=2`` limited the ECO to two rounds (the Makefile's
default is three), as in release-22ca9d3 and release-72c58c0.

What the run carries over release-72c58c0: the tree stage clocks
``head[7]`` later (632c603), and the ECO's fast session repairs hold with
buffers only, first to 5 ps everywhere and then to 10 ps off the paths that
the slow session left within 60 ps of setup, while ``repair_design`` in the
ECO uses no delay cells (dde12b7). An earlier clone, of e4380f7, which
carried only the first, was stopped in its first ECO round to give the
machine to this one; it recorded nothing that this run does not show.

Synthesis, placement, tree and flow route
-----------------------------------------

Synthesis and placement are those of release-22ca9d3 and release-72c58c0
(placement digest a57f2593, 35,005 cells). The tree stage took 6.9 minutes.
After its repair to the 40 ps margin, the useful-skew step moved one
register::

    delay_late_registers: u_issue_queue.head\[7\]$_SDFFE_PN0P_ setup 15.7 to 38.9, launch 191.8 to 165.9, hold 47.6 to 37.3 ps
    delay_late_registers: 1 clock nets stepped later, 0 taken back
    post_cts: after repair
    worst slack max -14.20

The -14.2 ps is the ``ctrl`` group's scan input ``read_word[8]/SI`` in the
flow's two-corner session, as in the runs before; signoff times that pin
in shift mode, where setup holds at least 4.36 ns at SS. The core group's worst endpoint after
the tree is 24.1 ps (the ``ctrl`` gate's enable); the other 56 registers
under the margin stayed where they were, most of them staged-line registers
already 22 to 28 ps after the clock's mean. The core port registers ended
from -5.7 to +38.7 ps of the mean at SS, as before.

The global route took 2.2 minutes with one extra iteration and no overflow
(539,950 um). The detailed route took 26.5 minutes at 12 threads (peak
19.4 GB): 14,354, 4,193, 3,984, 103, 5, then 0 violations.

ECO
---

=================================  ==========================================  ==========================================
Session                            Round 1                                     Round 2
=================================  ==========================================  ==========================================
slow, read at SS                   setup -35.56 ps (TNS -641.24), hold         setup -4.23 ps (TNS -14.43), hold
                                   -69.26 ps (TNS -841.75)                     +15.88 ps
slow, repair                       13 slew buffers on 12 nets; 185 setup       4 slew buffers; 90 setup endpoints: 13
                                   endpoints: 147 cells resized (116 by        resized (9 by threshold voltage), 1 pin
                                   threshold voltage), 5 pin swaps; setup      swap; setup stops at +24.96 ps
                                   stops at +26.55 ps on ``staged_line[22]``   (``staged_line[22]``); no hold miss; 17
                                   (RSZ-0062); 58 hold buffers; 210 cells      cells changed
                                   changed
guard list (within 60 ps at SS)    406 endpoints, 1,260 nets                   378 endpoints, 1,289 nets
fast, read at FF                   hold -20.07 ps (TNS -174.73)                hold -16.13 ps on one endpoint
                                                                               (``write_word[8]/D``)
fast, repair (buffers only)        to 5 ps: 207 buffers on 204 endpoints;      to 5 ps: 3 buffers; to 10 ps: 77 buffers
                                   to 10 ps with the guard nets held: 606      on 77 endpoints
                                   buffers on 618 endpoints
route (every net, 12 threads)      26.3 min; 14,886, 4,379, 4,061, 112, 10,    25.6 min; 15,126, 4,277, 4,093, 190, 20,
                                   7, 7, then 0 violations                     2, 2, then 0 violations
fast, read on its own extraction   hold +6.05 ps at FF                         hold +7.92 ps at FF
=================================  ==========================================  ==========================================

Between the rounds setup at SS went from the repaired +26.55 ps to -4.23 ps
(release-72c58c0, with delay cells in the fast session: from +18.65 to
-216.24 ps). After the second round signoff read +16.6 ps at SS, so the
last route and the last fast session's 80 buffers took 8.4 ps from the
slow session's +24.96 ps.

signoff
-------

``signoff run signoff/isere_spp.toml -D variant=base-eco --out build/signoff/full-base -j 12 --record``
on the ECO's design, every check:

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
slack, setup                           +16.6 ps in func at SS (``pf_ready`` into
                                       ``head[5]``), +89.3 ps at TT and +125.3 ps at FF
                                       (``pf_ready`` into ``staged_line[31]``); shift +4.36 ns
                                       at SS
slack, hold                            +7.9 ps at FF (``entry_lines[700]`` into
                                       ``entry_lines[1570]/SI``), +16.9 ps at SS, +13.1 ps at
                                       TT, the same in both modes
clocks                                 clock-pin slew 45.4 ps at TT (limit 60); core port
                                       registers within 24.7 ps of the mean at every corner
                                       (window 45.45), ctrl within 3.2 ps; skew 139.2 ps
electrical                             no pin over: worst slew 0.2958 ns at SS
                                       (``write_word[1]/D``, limit 0.32), worst load 14.8 fF
                                       at FF (limit 23.04)
routing                                0 opens of 40,104 signal nets, 0 shorts, 0 rule
                                       violations, no wire above M7
drc                                    0 violations of the deck on 44 of the die's 216 windows;
                                       the GDS holds every wire and cell of the database
lvs                                    0 shorts, 0 opens of 40,106 nets, every port labelled
equiv, rtl                             the final netlist equals the synthesized netlist (89
                                       outputs, 7,564 registers, 925 macro inputs) and the RTL
gatesim                                24 runs pass
power, ir                              107.4 mW on the workload at TT; drop 1.17% on VDD,
                                       0.96% on VSS (limit 2.5%)
goals                                  accesses per cycle 0.5, evaluations per access 2.0, die
                                       20,087 um2 (at most 20,300)
mutants, coverage, bench               29 of 30 mutants caught, 20 of 20 in control logic;
                                       100% of lines and branches; 15 bench items
design, structure, crossings, macros,  pass
placement, grid, size, parasitics,
corners, sdc, constrained, exceptions
=====================================  ==========================================================

The design after the ECO has 39,749 placed cells and 6,401 um2 of cells
(74.8% of the core outside the macros), 463,875 um of wire and 556,375
vias. SLVT is 9.1% of the cells.

The worst path of each mode, corner and check, from signoff's timing
reports (``make worst-paths SIGNOFF_TIMING=build/signoff/full-base/timing``
run on this build after the invocation; its output)::

    mode   corner check group   slack ns  startpoint -> endpoint
    func   FF     setup core      0.1253  pf_ready -> u_issue_queue.staged_line[31]$_DFFE_PP_
    func   FF     hold  core      0.0079  u_issue_queue.entry_lines[700]$_DFF_P_ -> u_issue_queue.entry_lines[1570]$_DFF_P_
    func   SS     setup core      0.0166  pf_ready -> u_issue_queue.head[5]$_SDFFE_PN0P_
    func   SS     hold  core      0.0169  u_issue_queue.staged_line[31]$_DFFE_PP_ -> u_issue_queue.entry_lines[557]$_DFF_P_
    func   TT     setup core      0.0893  pf_ready -> u_issue_queue.staged_line[31]$_DFFE_PP_
    func   TT     hold  core      0.0131  u_lookahead.access_pc[0]$_DFFE_PP_ -> u_issue_queue.entry_lines[662]$_DFF_P_
    shift  FF     setup scan      4.6446  u_axi_regs.s_axi_arready$_SDFF_PN0_ -> s_axi_arready
    shift  FF     hold  scan      0.0079  u_issue_queue.entry_lines[700]$_DFF_P_ -> u_issue_queue.entry_lines[1570]$_DFF_P_
    shift  SS     setup scan      4.3649  s_axi_arvalid -> u_axi_regs.s_axi_rdata[23]$_SDFFE_PP0P_
    shift  SS     hold  scan      0.0169  u_issue_queue.staged_line[31]$_DFFE_PP_ -> u_issue_queue.entry_lines[557]$_DFF_P_
    shift  TT     setup scan      4.5556  u_axi_regs.s_axi_rdata[14]$_SDFFE_PP0P_ -> s_axi_rdata[14]
    shift  TT     hold  scan      0.0131  u_lookahead.access_pc[0]$_DFFE_PP_ -> u_issue_queue.entry_lines[662]$_DFF_P_

The layout picture of the README (``doc/images/isere_spp_routed.png``) is
``make routed-image VARIANT=base-eco`` on this build.

Project checks
--------------

In the same invocation, on the ECO's design:

- ``make check-final`` passed: SLVT 9.1% of cells (at most 32%), 50.00%
  starting utilization, core 170.856 by 113.940 um, the macro rows, pins on
  their edges and layers, supply pins on M9, signal wires M2 to M7, 7,563
  scan flops in 8 chains of 945 and 946 with 1 lockup latch. Its planted
  SLVT fault failed it as it should.
- ``make scan-sim`` (``SCAN SHIFT PASS``) and ``make four-state-sim``
  (``FOUR STATE PASS``: 766 cycles, 160 accesses, control outputs known in
  every checked cycle) passed on the final netlist, and their three planted
  faults failed them as they should.
- ``make timing-final`` ran the flow's two-corner session on the final
  database; it reads the ``ctrl`` group's false fast-corner paths described
  in ``constraints/flow.sdc`` and judges nothing.
- ``make views`` wrote the hand-off views of ``base-eco``.

Margins against what the run used
---------------------------------

- Setup: the slow session repaired to +26.55 and +24.96 ps against its
  30 ps target and stopped on ``staged_line[22]``, a ``pf_ready`` path
  whose register sits 22 to 28 ps after the clock's mean and is held there
  by the port window. Signoff read +16.6 ps.
- Hold: +6.05 and +7.92 ps at FF after each route, +7.9 ps in signoff, so
  the last route took 2.1 ps from the 10 ps margin.
- One run: the ECO's two routes moved setup by 30.8 ps (round 1) and
  8.4 ps (round 2) at SS. Whether two rounds are enough on another
  placement is not known; the Makefile keeps three.
