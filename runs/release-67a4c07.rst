release-67a4c07: one make signoff from a clean checkout, routed to the end
==========================================================================

A clean clone of commit 67a4c07, with the build folder empty and an empty
HOME, ran ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` once, from
15:51 to 19:58 (4 h 7 min), without a stop or a second invocation. Unlike the
runs before it, ``ROUTE_ITERATIONS`` was unset, so the flow's detailed
route and the ECO's ran to the router's own end. The netlist, placement
and tree are those of `release-45f8dde <release-45f8dde.rst>`_: nothing
before the detailed route changed since, and the placement's database is
the same file (its digest begins a57f2593 in both runs).

Flow to GDS
-----------

Synthesis and placement as in release-45f8dde: 35,005 placed cells, 50.00%
starting utilization. The tree took 15.1 minutes; its repair ended at
-45.47 ps of setup (TNS -308.0 ps) and -148.76 ps of hold, all of it on the
false fast-corner endpoint ``u_axi_regs.read_word[8]/SI`` (see
release-45f8dde), with 2,118 hold buffers, for 38,758 cells. Port registers
from the mean at the slow corner: core -8.2 to +20.3 ps, ctrl -1.6 to +1.8
ps. The global route took 5.4 minutes with 3 extra iterations and ended
with no overflow.

The detailed route ran at 14 threads for 1 h 13 min (peak 20.4 GB) and
ended with no violation::

    pass                       violations   minutes
    0                              18,930      16.3
    1                               4,260      21.6
    2                               3,639      13.0
    3                                  87       6.4
    4 (guides tiles)                    6       2.6
    5 (guides tiles)                    6       1.1
    6 (stubborn tiles)                  0       7.9

    Total wire length = 458447 um.
    Total number of vias = 545388.

The six violations left after pass 5 were three M3 spacing markers against
the supply rails and three shorts on M2 and M3, at x = 17 to 34 um in the
west band and one at x = 163.5 um; the stubborn-tiles pass cleared them.
Passes 0 to 5 repeat probe e5 of `route-ndr <route-ndr.rst>`_ (12
threads) figure for figure. The flow's drop analysis on the routed design
read 1.62% on VDD and 1.36% on VSS.

ECO
---

The ECO read the routed database with the flow's extraction, in its
session with the slow and the fast corner loaded::

    eco: before
    worst slack max -55.15
    tns max -1996.71
    worst slack min -135.89
    tns min -221.54

It repaired slew (12 buffers on 9 nets, 1 cell resized), setup (74 cells
resized, 65 of them to a faster threshold voltage, 9 pin swaps, all
endpoints met on the flow's parasitics) and hold (293 buffers; the false
fast-corner miss on ``read_word[8]/SI`` stays at -188 ps, RSZ-0064). It
then took up every net's wires (38,478 nets) and routed again from the
guides, in 1 h 14 min at 14 threads; a probe at four threads shared the
machine for most of it (runs/eco-corner.rst)::

    pass                       violations   minutes
    0                              19,016      21.4
    1                               4,445      23.3
    2                               4,124      17.9
    3                                 169       8.3
    4                                  16       1.8
    5 (guides tiles)                    1       0.2
    6 (guides tiles)                    1       0.1
    7 (stubborn tiles)                  0       1.0

    Total wire length = 459331 um.
    Total number of vias = 548134.

The final report and the GDS followed: 39,063 cells, 6,332 um2 of cells.

Sign-off
--------

``signoff run signoff/isere_spp.toml -D variant=base-eco --record`` on the
ECO's design ended::

    SIGNOFF FAIL isere_spp-base-eco (not signed off): 21 passed; failed: routing, drc, lvs;
    open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

Routing, DRC and LVS failed only on their pending rows, which named the
violations of release-45f8dde ("nothing fails under the pending row: remove
the row"); every other item of them passed:

- routing: no rule violation, no short, none of 39,418 signal nets open,
  none above M7; 459,331 um of wire and 548,134 vias. Its note: nets with a
  non-default rule were held to the LEF's spacing, not to that rule's.
- drc: the GDS holds every wire, via, pin and cell of the database, and
  the deck's 258 rules left no marker in the judged rules. The deck ran on
  44 of the die's 216 windows (``--seed`` draws others), and its 39,670
  markers in 18 rules that stock blocks break too are not judged. The
  macros are black boxes taken as their LEF pins.
- lvs: no short, none of 39,420 nets open, no n-well without a tap, all
  291 ports labelled on their pins. The kit has no LVS deck, so the GDS's
  metal and vias were traced to the cells' pins and no device was
  extracted.

The three rows are removed, and ``signoff run --only
routing,drc,lvs,slack,clocks,electrical`` on the same design with the
pending list of this commit then passed routing, DRC and LVS and left the
other three open on their new rows (SIGNOFF PARTIAL). Design, bench, coverage (100% of lines and
branches), mutants (29 of 30; the survivor is the inverted entry clock),
gatesim (all twelve runs on the final netlist), equiv and rtl, structure,
crossings, size, placement, macros, grid, corners, parasitics, power
(107.4 mW at TT, 92.7 mW of it in the macros), ir (1.17% VDD), sdc,
constrained, exceptions and goals passed.

What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -68.6 ps in func at SS on 25 endpoints (TT +75.6 ps, FF
       +119.0 ps); hold -68.5 ps in shift at SS, -50.1 at TT, -43.3 at FF,
       on 28 to 30 AXI inputs into the register file. func hold is met at
       every corner (+10.3, +7.5, +1.5 ps at SS, TT, FF).
   * - clocks
     - clock-pin slew up to 95.4 ps at TT (limit 60) on 75 of 7,564 pins,
       behind the entry gates (release-45f8dde: 91.2 ps on 105); skew
       152.7 ps, port registers within their window at every corner
   * - electrical
     - one pin over the slew limit at SS: ``read_word[8]/SI`` at 0.342 ns
       (0.32), the first register of scan chain 7 (release-45f8dde: six)

The worst path of each mode and corner (``make worst-paths`` on this
run's timing reports)::

    mode   corner check group   slack ns  startpoint -> endpoint
    func   FF     setup core      0.1190  pf_ready -> u_issue_queue.head[7]$_SDFFE_PN0P_
    func   FF     hold  core      0.0015  acc_addr[39] -> u_access_in.a0_addr[39]$_DFF_P_
    func   SS     setup core     -0.0686  u_filter_history.u_reject_bank1.u_macro -> u_perceptron.queue_count[0]$_SDFF_PN0_
    func   SS     hold  core      0.0103  u_access_in.a0_pc[9]$_DFF_P_ -> u_issue_queue.entry_lines[4234]$_DFF_P_
    func   TT     setup core      0.0756  pf_ready -> u_issue_queue.head[7]$_SDFFE_PN0P_
    func   TT     hold  core      0.0075  u_issue_queue.staged_line[6]$_DFFE_PP_ -> u_issue_queue.entry_lines[3484]$_DFF_P_
    shift  FF     setup scan      4.6353  u_axi_regs.s_axi_arready$_SDFF_PN0_ -> s_axi_arready
    shift  FF     hold  scan     -0.0433  s_axi_awaddr[10] -> u_axi_regs.write_word[8]$_DFF_P_
    shift  SS     setup scan      4.3433  u_axi_regs.s_axi_rdata[16]$_SDFFE_PP0P_ -> s_axi_rdata[16]
    shift  SS     hold  scan     -0.0685  s_axi_awaddr[10] -> u_axi_regs.write_word[8]$_DFF_P_
    shift  TT     setup scan      4.5340  u_axi_regs.s_axi_rdata[16]$_SDFFE_PP0P_ -> s_axi_rdata[16]
    shift  TT     hold  scan     -0.0501  s_axi_awaddr[10] -> u_axi_regs.write_word[8]$_DFF_P_

The ECO's repair met setup on the first route's parasitics and then routed
every net again, so signoff reads the setup of wires that the repair never
saw: -68.6 ps against -55.15 ps before the ECO on the flow's own
extraction. The shift-mode hold miss is the one that the flow's two-corner
sessions cannot see. Probe c3 of `eco-corner <eco-corner.rst>`_, on this
run's flow route with one corner loaded, repaired both before its route.

The project's own checks
------------------------

In the same ``make signoff``, on the ECO's design:

- ``make check-final``: 39,063 cells, SLVT 8.9% (LVT 30.8%, RVT 60.4%),
  and every floorplan and scan item of ``scripts/check_floorplan.tcl``
  passes on the routed database (8 chains of 945 and 946 flops, 1 lockup
  latch, no signal wire above M7). ``make test-check-final``: the planted
  SLVT fault fails ``cells:slvt``.
- ``make scan-sim`` on the final netlist: SCAN SHIFT PASS, 8 chains,
  longest 946 flops, 1,010 cycles (compile 27 s, simulation 92 s).
- ``make four-state-sim`` on the final netlist: FOUR STATE PASS, 766
  cycles, no control output unknown after reset.
- ``make test-scan-sim`` and ``make test-four-state-sim``: the planted
  faults fail as they should.
- ``make timing-final`` (the flow's extraction, both corners in one
  session): -68.63 ps of setup (TNS -637.75 ps), the same worst path as
  signoff's, and -129.10 ps of hold on the one false fast-corner endpoint,
  ``read_word[8]/SI``.
- ``make views``: GDS, abstract, the slow and the fast timing model (each
  in a session of its own), netlist, parasitics, both SDC files, pin order
  (289 pins) and macro placement.

So ``make signoff`` ran every step in one invocation and ended with a
failure, from the signoff verdict alone: every other step passed.
