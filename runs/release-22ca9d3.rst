release-22ca9d3: one make signoff from a clean checkout, with two ECO rounds
============================================================================

A clean clone of commit 22ca9d3, with the build folder empty and an empty
HOME, ran ``make signoff NUM_CORES=14 ECO_ROUNDS=2 SIGNOFF_ARGS=--record``
once, from 03:10 to 07:41 (4 h 31 min), without a stop or a second invocation. It is the
first whole run of the tree stage of 67587c7 and f77c0f2 (leaf nets split
over 40 ps, macro clocks fed earlier, signal slew repaired with a 20%
margin, setup repaired with a 40 ps margin) and of the ECO in rounds of one
session a corner that route every net again (1510fdb). ``ECO_ROUNDS=2``
limited the ECO to two rounds (the Makefile's default is three), so that
the run would end inside the working day; the loop would have ended
earlier had a round found nothing to repair.

Synthesis and placement
-----------------------

Synthesis and placement are those of release-67a4c07: the placement's
database (``3_6_place_repair_timing.odb``) has the same digest (a57f2593),
35,005 placed cells at 50.00% starting utilization. The 40 ps setup margin
of ``SETUP_SLACK_MARGIN`` does not reach the placement's repair, whose
command in the log has no margin (``repair_timing -repair_tns 100``, 142
endpoints found short, the same as before).

Clock tree
----------

The tree stage took 13.1 minutes. Its two-corner session read, before and
after its repair::

    post_cts: before repair
    worst slack max -149.62
    worst slack min -143.23
    post_cts: after repair
    worst slack max -14.20
    tns max -14.20
    worst slack min -119.73
    tns min -198.78

Setup ended 14.2 ps short of 0 on one endpoint after a repair to a 40 ps
margin (336 endpoints found within the margin; 189 cells resized, 135 of
them to a faster threshold voltage, 5 buffers inserted, 3 cells cloned).
closure-67587c7's tree, repaired to 20 ps on the same placement, ended at
-36.9 ps. Hold ends on the false fast-corner endpoint
``u_axi_regs.read_word[8]/SI`` of earlier runs. The branch
measurements::

    balance_clock_gates: 9 of 97 gated branches changed
    split_clock_nets: 1 clock nets over 40 ps; 0 split, 1 drivers moved
    port clocks: ctrl slow: mean insertion 326.5 ps over 102 registers; 101 port registers from -1.5 to +1.8 ps of it
    port clocks: core slow: mean insertion 305.7 ps over 7462 registers; 205 port registers from -5.7 to +38.7 ps of it
    port clocks: core fast: mean insertion 173.8 ps over 7462 registers; 205 port registers from -3.3 to +27.1 ps of it

The global route took 4.7 minutes with one extra iteration and ended with
no overflow (540,076 um of guides).

Detailed route
--------------

The detailed route ran at 14 threads for 1 h 4 min (peak 20.7 GB) and
ended with no violation::

    pass                       violations   minutes
    0                              19,297      13.5
    1                               4,692      20.3
    2                               4,329      14.8
    3                                 156       7.3
    4                                   4       1.5
    5 (guides tiles)                    3       0.2
    6 (guides tiles)                    3       0.2
    7 (stubborn tiles)                  0       2.1

    Total wire length = 462451 um.
    Total number of vias = 549662.

The flow's drop analysis on the routed design read 1.58% on VDD and 1.36% on VSS. The final
report counts 38,778 cells (without macros, taps and fill) and 91.9 mW in
its own estimate.

ECO
---

Each round is a slow-corner session (clock split over 55 ps at SS, slew,
setup to a 20 ps margin, hold) that leaves its changes unrouted, then a
fast-corner session (slew, hold) that takes up every net's wires and routes
from the guides, and extracts the result for the next round. Each session
reads the round's extraction with one corner loaded.

Round 1, slow session, on the flow's route::

    eco_corner: before at slow
    worst slack max -34.79
    tns max -546.84
    worst slack min -67.15
    tns min -819.01

It split one clock net, repaired three slew violations (three buffers),
setup on 155 endpoints (79 cells resized, 52 of them to a faster threshold
voltage, 7 pin swaps, one clone) to +17.5 ps, and hold at SS on 49
endpoints (46 buffers, the shift-mode misses on the AXI inputs among
them): 118 cells changed. The fast session read::

    eco_corner: before at fast
    worst slack max 124.00
    worst slack min -9.56
    tns min -70.48

and inserted 214 hold buffers (to +5.0 ps), took up the wires of 38,521
nets and routed in 57 min at 14 threads: 19,451, 4,833, 4,355, 180, 12, 5,
5, then 0 violations after the stubborn-tiles pass. On its own extraction::

    eco_corner: after at fast
    worst slack max 120.85
    worst slack min 2.99

with 11 pins over the slew limit at FF by up to 2.9 ps. The next round's
slow session read the same route at SS::

    eco_corner: before at slow
    worst slack max -3.86
    tns max -12.08
    worst slack min 6.85

with 26 pins over the slew limit at SS by up to 13.8 ps (the D pins of 11
issue-queue entry registers and the SE pins of the AXI counters). So the
route took the repaired setup from +17.5 ps to -3.86 ps on its worst
endpoint, and 26 endpoints ended within the 20 ps margin; and pins that the
repair had left a few percent under the slew limit, which it repairs
without margin, ended over it.

Round 2, slow session: it split two clock nets over 55 ps at SS, repaired
two slew violations (two buffers) and setup on the 26 endpoints within the
margin (7 cells resized, 6 to a faster threshold voltage, one pin swap) to
+10.1 ps, where ``head[7]`` stayed (RSZ-0062), and found no hold miss at
SS: 10 cells changed. The fast session read -9.26 ps of hold at FF (TNS
-18.00 ps) with 28 nets unrouted, repaired one slew violation, inserted 32
hold buffers to +5.01 ps, took up the wires of 39,240 nets and routed in 57
min: 19,851, 4,755, 4,234, 209, 20, 15, 15, then 0 violations. On its own
extraction::

    eco_corner: after at fast
    worst slack max 121.33
    worst slack min -0.72
    tns min -0.72

So the second route cost the worst repaired setup endpoint 11.1 ps (from
+10.1 to -1.0 ps at SS, read by signoff) and one repaired hold endpoint 5.7
ps (from +5.0 to -0.7 ps at FF). ``ECO_ROUNDS=2`` then ended the loop, and
the final report and the GDS followed (39,079 cells, 6,358 um2 of cells).

signoff
-------

``signoff run signoff/isere_spp.toml -D variant=base-eco -j 14 --record``
on the ECO's design::

    SIGNOFF FAIL isere_spp-base-eco (not signed off): 22 passed; failed: routing, drc, lvs, electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
slack, setup                           -1.023 ps in func at SS on 1 of 16,082 endpoints
                                       (``pf_ready`` into ``u_issue_queue.head[7]``); +78.8 ps
                                       at TT, +122.8 ps at FF; shift +4.37 ns at SS
slack, hold                            -0.721 ps at FF in func and shift on 1 endpoint
                                       (``entry_lines[2201]`` into ``entry_lines[2832]/SI``);
                                       +8.4 ps at SS, +6.0 ps at TT in func
clocks                                 pass: clock-pin slew 46.2 ps at TT (limit 60), core port
                                       registers within 22.2 ps of the mean at SS (window
                                       45.45), ctrl within 2.8 ps, skew 136.4 ps
electrical                             every item passes (worst slew 0.2996 ns at SS,
                                       ``write_byte[2]/D``; limit 0.32); failed only on its
                                       pending row, now removed
routing                                24,554 markers in signoff's check of the database:
                                       12,404 M2 minimum area, 4,643 M3 corner spacing and
                                       others
drc                                    14,110 V1 enclosures by M2, 1,671 M3 corner spacings,
                                       248 M2 corner spacings and others; 6 M2 objects of the
                                       database missing from the GDS
lvs                                    the same 6 M2 objects missing; no short, no open
equiv, gatesim (24 runs), rtl          pass
power, ir                              pass: 107.4 mW on the workload at TT; drop 1.16% on VDD,
                                       0.96% on VSS
goals                                  pass, the outline goal among them (20,087 um2, at most
                                       20,300)
mutants, coverage, bench               pass (29 of 30 mutants caught, 100% lines and branches)
design, structure, crossings, macros,  pass
placement, grid, size, parasitics,
corners, sdc, constrained, exceptions
=====================================  ==========================================================

Worst paths
-----------

The worst path of each mode, corner and check, from signoff's timing
reports (``make worst-paths SIGNOFF_TIMING=build/signoff/full-base/timing``,
whose output is copied here)::

    mode   corner check group   slack ns  startpoint -> endpoint
    func   FF     setup core      0.1228  pf_ready -> u_issue_queue.head[7]$_SDFFE_PN0P_
    func   FF     hold  core     -0.0007  u_issue_queue.entry_lines[2201]$_DFF_P_ -> u_issue_queue.entry_lines[2832]$_DFF_P_
    func   SS     setup core     -0.0010  pf_ready -> u_issue_queue.head[7]$_SDFFE_PN0P_
    func   SS     hold  ctrl      0.0084  scan_in[7] -> u_axi_regs.read_word[8]$_DFF_P_
    func   TT     setup core      0.0788  pf_ready -> u_issue_queue.head[7]$_SDFFE_PN0P_
    func   TT     hold  core      0.0060  u_issue_queue.entry_lines[2201]$_DFF_P_ -> u_issue_queue.entry_lines[2832]$_DFF_P_
    shift  FF     setup scan      4.6444  u_axi_regs.s_axi_rdata[18]$_SDFFE_PP0P_ -> s_axi_rdata[18]
    shift  FF     hold  scan     -0.0007  u_issue_queue.entry_lines[2201]$_DFF_P_ -> u_issue_queue.entry_lines[2832]$_DFF_P_
    shift  SS     setup scan      4.3678  u_axi_regs.s_axi_rdata[11]$_SDFFE_PP0P_ -> s_axi_rdata[11]
    shift  SS     hold  scan      0.0064  rst_ctrl_n -> u_axi_regs.s_axi_awready$_SDFF_PN0_
    shift  TT     setup scan      4.5480  u_axi_regs.s_axi_rdata[11]$_SDFFE_PP0P_ -> s_axi_rdata[11]
    shift  TT     hold  scan      0.0060  u_issue_queue.entry_lines[2201]$_DFF_P_ -> u_issue_queue.entry_lines[2832]$_DFF_P_

``scan_in[7]`` into ``read_word[8]/SI`` reaches the head of chain 7, 115 um east
of its pin; it meets hold at every corner.

Routing, DRC and LVS: the cause
-------------------------------

The router ended each route with no violation, but the database that the
ECO wrote had lost the router's patches. Written to DEF, the flow's route
(``5_2_route.odb``) holds 85,003 patches (``RECT`` in its nets) and no wire
segment with a zero end extension; the first round's ECO database holds
none and 219 such segments. ``eco_corner.tcl`` wrote its database after
``extract_parasitics``, and a session that reads the flow's filled route
(``5_3_fillcell.odb``), extracts it and writes DEF gives the same: 0
patches and 218 zero-extension segments. So the extraction rewrites the
wires, and the minimum-area and corner-spacing markers of the routing and
DRC checks are the missing patches. The 6 missing M2 objects are such
stubs, for instance the end of ``net6090``::

    ( * 77715 ) VIA23 ( 33060 * ) ( 33057 * 0 )

which the GDS draws from x = 33.057 um while the database reads it from
33.048 um. The flow's own final report writes its database before it
extracts, and release-67a4c07's ECO estimated its parasitics instead of
extracting them; closure-67587c7's ECO wrote after the extraction as this
run's did, so its routing, DRC and LVS failures came at least in part from
the same cause. Since 6f502d0 the session writes its database before the
extraction. No route has run with that change.

On the flow's own route of this run (``-D variant=base``, database written
before its extraction), ``signoff run --only routing`` passed every item
(6 of 6, 323 s at eight threads), and ``signoff run --only drc,lvs`` passed
both: DRC with no marker in the judged rules (the deck on 44 of 216
windows; 40,612 markers in 18 rules that stock blocks break too, not
judged) and LVS with every item (7 of 7). So the route itself is clean, and
the failures above are the ECO's database.

Project checks and views
------------------------

In the same ``make signoff``, on the ECO's design:

- ``make check-final``: every item passes (FINAL CHECK PASS, FLOORPLAN
  CHECK PASS): 9.0% of cells SLVT (at most 32%), 7,563 scan flops in 8
  chains of 945 and 946 with 1 lockup latch, pins, layers and macros as
  planned; ``make test-check-final``: the SLVT fault fails ``cells:slvt``.
- ``make scan-sim`` passes on the final netlist (8 chains, longest 946
  flops, 1,010 cycles; 29 s to compile, 74 s to simulate); its planted
  faults ``long_chain`` and ``skipped_flop`` fail chain 0.
- ``make four-state-sim`` passes (766 cycles); its planted fault
  ``pf_valid_no_reset`` fails on ``pf_valid``.
- ``make timing-final`` (the flow's two-corner session on the final
  database): setup -3.91 ps on ``head[7]`` (TNS -3.98 ps); hold -131.52
  ps on ``read_word[8]/SI`` and down to -32.5 ps on ctrl registers, the
  misses of a session with both corners loaded that signoff, one corner at
  a time, does not read (it read -0.72 ps, on ``entry_lines[2832]/SI``,
  which this report lists too).
- ``make views`` wrote the hand-off views of the ECO's design: GDS, LEF,
  timing models for SS, TT and FF (one session each), both netlists, a
  SPEF per corner, both modes' constraints, the sign-off configuration,
  pin order and macro placement.

``make signoff`` then ended with ``make signoff: some step failed``: the
``signoff run`` step, and no other.


What this run shows
-------------------

- The tree stage with a 40 ps setup margin ended 14.2 ps short on one
  endpoint, against -36.9 ps at 20 ps; the flow's route then read -34.8 ps
  at SS in one-corner timing (TNS -546.8 ps), and hold in shift mode
  -67.2 ps at SS on the AXI inputs, which the ECO repaired.
- Two ECO rounds took setup from -34.8 to -1.0 ps and hold from -67.2 to
  -0.7 ps, and cleared every slew pin; each full route moved the worst
  repaired endpoints by 5 to 21 ps. The worst setup endpoint,
  ``pf_ready`` into ``head[7]``, is a path from an input port, counted from
  the core registers' mean, into a register clocked 51.7 ps before that
  mean (316.6 against 265.0 ps of insertion at SS); the repair could not
  take it past +10.1 ps with every cell on it already SLVT.
- The ECO's margins are raised from this run's losses (``ECO_SETUP_MARGIN``
  30 ps, ``ECO_HOLD_MARGIN`` 10 ps, ``ECO_SLEW_MARGIN`` 10%), and the
  session that follows a clock split estimates the split nets (probes c6
  and c7 in `eco-corner <eco-corner.rst>`_). None of these has run in a
  whole ``make signoff``.
