release-45f8dde: GDS and every sign-off check on the ECO's design
=================================================================

A clean clone of commit 45f8dde, with the build folder empty and an empty
HOME, ran ``make signoff NUM_CORES=12 ROUTE_ITERATIONS=1
SIGNOFF_ARGS=--record``. It carries the changes of
`release-0b159c6 <release-0b159c6.rst>`_ with the AXI inputs' shift-mode
minimum counted from the ctrl mean. Its ECO stopped in the detailed route
(below); the checkout was moved on to 5bc6c51, which changes only
``flow/scripts/eco.tcl``, and ``make signoff`` was started again in it
with the same arguments. Nothing up to the GDS was made again, apart from
the GDS merge. So every figure here comes from one checkout, but from two
invocations of ``make signoff``, and the detailed route still ends after
one pass on purpose.

Flow to GDS
-----------

Synthesis gave the same netlist as release-8d926b4, and the placement the
same 35,005 cells (50.00% starting utilization, -1.86 ps of setup after
the repair before the tree).

The clock tree took the non-default rule off the 192 entry-gate roots.
Its repair ended at -45.47 ps of setup (TNS -308.0 ps) and -148.76 ps of
hold, all of it on one endpoint: ``scan_in[7]`` into
``u_axi_regs.read_word[8]/SI``, the false hold that the flow's fast corner
shows on paths into ctrl registers (release-0b159c6), which setup bounds.
The repair put in 2,118 hold buffers (release-1731c6d: 2,122), for 38,758
cells. Port registers from the mean at the slow corner: core -8.2 to
+20.3 ps, ctrl -1.6 to +1.8 ps; at the fast corner core -5.2 to +19.9 ps
(the flow's ctrl figure at the fast corner rests on the slow corner's
source latency and is not given).

The global route took 3 extra iterations (6.3 minutes) and ended with no
overflow, 781,807 of demand and 536,239 um of wire. The one detailed pass
took 15.7 minutes at 12 threads, half the time of release-8d926b4's at 14,
and left 18,930 violations (27,881), 12,593 of them in the west band, 1,427
of these on an entry clock net::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    346      0    271      0     45      0     45      0
    EOL                  0    703      0    237      0    291      0     29      0      1      0      2
    Metal Spacing      256    390      0   1056      0    419      0     48      0     15      0      7
    Recheck             11   2561      0   1849      0    514      0    137      0     26      0      1
    Short                0   1590     73    508     19    756     36    377      9    142      6     52
    eolKeepOut           0   3660      0    795      0   1414      0    204      0     23      0      6

    Total wire length = 458982 um.
    Total number of vias = 546672.

ECO
---

The ECO read the routed database with the flow's extraction::

    eco: before
    worst slack max -57.99
    tns max -1969.31
    worst slack min -134.74
    tns min -303.61

and repaired slew (10 buffers on 7 nets, 1 cell resized), setup (66 cells
resized, 8 pin swaps, +0.36 ps at the end on the flow's parasitics) and
hold (325 buffers; the false miss on ``read_word[8]/SI`` stays). At
45f8dde it then took up only the 859 changed nets and routed them again,
and the router stopped::

    [ERROR DRT-1231] Pin u_issue_queue.entry_lines\[71\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_pattern_table.cache_data\[14\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 73 DRT-1231

The kept wires of other nets covered the pins of registers that the ECO's
legalization had moved. 5bc6c51 takes up every net's wires after the
global route's incremental update, so the detailed route starts again from
the guides. Rerun there, the ECO repeated the same repair and routed the
38,474 nets in one pass of 16.3 minutes: 18,867 violations, 459,598 um of
wire and 549,221 vias.

Sign-off
--------

``signoff run signoff/isere_spp.toml -D variant=base-eco --record`` on the
ECO's design ended::

    SIGNOFF FAIL isere_spp-base-eco (not signed off): 13 passed; failed: gatesim, equiv, rtl,
    crossings, power, ir, parasitics; open: structure, routing, drc, lvs, slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The seven failed checks failed only on their pending rows, which named the
naming fault of release-8d926b4: every other item of them passed.

- gatesim: all twelve bench runs pass on the final netlist, from three
  random starts and from all ones, as on the synthesized one.
- equiv: 89 outputs, 7,564 registers' next states, 7,563 clocks and
  resets and 925 macro inputs proved equal to the synthesized netlist;
  rtl: the same against the RTL (7,572 registers).
- crossings: no unlisted crossing and no register without a clock of the
  SDC, in func mode.
- power: 107.4 mW on the workload run at TT (92.7 mW of it in the
  macros), 100% of 145,032 pins annotated.
- ir: 1.174% drop on VDD and 0.963% on VSS (limit 2.5%).
- parasitics: every one of 39,346 loaded nets annotated at each corner.

Their rows are removed. Structure found 2 constant outputs and 43 unread
inputs, which the specification makes so: the AXI slave answers only OKAY
or SLVERR, so bit 0 of ``bresp`` and ``rresp`` is always 0; it ignores
address bits 1:0, and every writable register keeps its fields in bits
7:0, so ``wdata[31:8]`` and ``wstrb[3:1]`` are never read; and the
prefetch and reject tables match an eviction on ``A[27:9]``, so
``ev_addr[39:28]`` is not read. Each group is now an ``[[allow]]`` entry
of ``signoff/isere_spp.toml`` with that reason, and ``signoff run --only
structure`` on this run's design passes with them (7 of 7 items).

What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, drc, lvs
     - 18,867 router violations after the one pass, 1,066 deck markers
       (spacing, bends, vias), 1,011 shorts
   * - slack
     - setup -67.1 ps in func at SS on 35 endpoints (TT +73.7 ps, FF
       +116.6 ps); hold -65.3 ps in shift at SS, -48.9 at TT, -40.5 at FF,
       on 27 to 30 AXI inputs into the register file. func hold is met at
       every corner (+5.7, +6.2, +3.6 ps at SS, TT, FF).
   * - clocks
     - clock-pin slew up to 91.2 ps at TT (limit 60) on 105 of 7,564 pins,
       behind the entry gates; port registers within their window at every
       corner
   * - electrical
     - 6 pins over the slew limit at SS, the worst ``read_word[8]/SI`` at
       0.342 ns (0.32), at the end of ``scan_in[7]``'s 115 um wire

The worst path of each mode and corner (``make worst-paths`` on this
run's timing reports)::

    mode   corner check group   slack ns  startpoint -> endpoint
    func   FF     setup core      0.1166  pf_ready -> u_issue_queue.head[7]$_SDFFE_PN0P_
    func   FF     hold  core      0.0036  scan_in[1] -> u_perceptron.e6_core[2]$_DFF_P_
    func   SS     setup core     -0.0671  u_filter_history.u_reject_bank1.u_macro -> u_perceptron.queue_count[0]$_SDFF_PN0_
    func   SS     hold  core      0.0057  u_access_in.a0_pc[6]$_DFF_P_ -> u_issue_queue.entry_lines[3292]$_DFF_P_
    func   TT     setup core      0.0737  pf_ready -> u_issue_queue.head[7]$_SDFFE_PN0P_
    func   TT     hold  core      0.0062  u_lookahead.access_pc[7]$_DFFE_PP_ -> u_issue_queue.entry_lines[4235]$_DFF_P_
    shift  FF     setup scan      4.6338  rst_ctrl_n -> u_axi_regs.s_axi_rdata[24]$_SDFFE_PP0P_
    shift  FF     hold  scan     -0.0405  s_axi_awaddr[10] -> u_axi_regs.write_word[8]$_DFF_P_
    shift  SS     setup scan      4.3488  u_axi_regs.s_axi_rdata[16]$_SDFFE_PP0P_ -> s_axi_rdata[16]
    shift  SS     hold  scan     -0.0653  s_axi_awaddr[10] -> u_axi_regs.write_word[8]$_DFF_P_
    shift  TT     setup scan      4.5396  u_axi_regs.s_axi_rdata[16]$_SDFFE_PP0P_ -> s_axi_rdata[16]
    shift  TT     hold  scan     -0.0489  s_axi_awaddr[10] -> u_axi_regs.write_word[8]$_DFF_P_

The setup miss starts at a macro read, whose delay comes from the
macro's typical-only view with a 10% derate, so it is an estimate. The
shift-mode hold miss is what the flow's SDC under-asks: it adds the ctrl
lead of 63 ps that the tree's placement parasitics gave, while signoff's
routed means put the ctrl registers 98.9 ps behind the core mean at SS
(388.3 against 289.5 ps) and 60.5 ps at FF.

The project's own checks
------------------------

In the same ``make signoff``, on the ECO's design:

- ``make check-final``: 39,093 cells, SLVT 8.8% (LVT 30.8%, RVT 60.4%),
  and every floorplan and scan item of ``scripts/check_floorplan.tcl``
  passes on the routed database (8 chains of 945 and 946 flops, 1 lockup
  latch). ``make test-check-final``: the planted SLVT fault fails
  ``cells:slvt``.
- ``make scan-sim`` on the final netlist: SCAN SHIFT PASS, 8 chains,
  longest 946 flops, 1,010 cycles (compile 26 s, simulation 98 s).
- ``make four-state-sim`` on the final netlist: FOUR STATE PASS, 766
  cycles, no control output unknown after reset.

- ``make test-scan-sim`` and ``make test-four-state-sim``: the planted
  long chain and skipped flop fail chain 0, and the register left without
  reset leaves ``pf_valid`` unknown, as they should.
- ``make views``: GDS, abstract, the slow and the fast timing model (each
  in a session of its own), netlist, parasitics, both SDC files, pin order
  (289 pins) and macro placement.
- ``make timing-final`` stopped: the ECO variant had no ``6_final.sdc``,
  which the flow copies from the route's constraints. With the ECO's own
  constraints copied in by hand (the Makefile does it from 7bd3af9 on) it
  reads -67.13 ps of setup (TNS -747.05 ps) and -128.17 ps of hold, the
  latter on the one false fast-corner endpoint, ``read_word[8]/SI``.

So ``make signoff`` ended with a failure, from the signoff run and from
``make timing-final``. The floorplan and scan check, its nine planted
faults and ``signoff run --early`` also ran on this run's placement, as CI
runs them: all pass.

After the run, with the seven stale pending rows removed and the
``[[allow]]`` entries for the structure findings added, ``signoff run
--only gatesim,equiv,rtl,crossings,power,ir,parasitics,structure`` on this
run's design passed all eight checks.

The flow's two-corner timing of ctrl
------------------------------------

On the ECO's routed database, in a flow session with both corners and the
flow's extraction, the hold path from ``s_axi_awaddr[10]`` into
``u_axi_regs.write_word[8]`` at the slow corner takes the ctrl clock's
path from ``clk_core`` to the ctrl gate with fast delays for the launch
reference (22.82, 22.08, 20.24 ps ...) and slow ones for the capture
(41.77, 44.89, 42.19 ps ...), and credits 162.35 ps of clock reconvergence
pessimism between them. The ctrl mean reads 327 ps at the slow corner there
against signoff's 388 ps at SS. So the flow's view of paths into and out
of ctrl registers is wrong at both corners, not only at the fast one
(release-0b159c6), and the shift-mode minimum that 45f8dde adds cannot be
made right from inside these sessions.

Open
----

- The detailed route: 18,930 violations after one pass, 12,593 of them in
  the west band.
- The flow's timing of the ctrl domain (above): a flow SDC that lets
  ``core`` run through the ctrl gate, with the ctrl period as multicycles
  backed by a bench assertion that ``clk_ctrl_en`` alternates, or repair in
  one-corner sessions. Until then the shift-mode hold of the AXI inputs
  (-65.3 ps at SS) and the scan input of chain 7 depend on it.
- Setup -67.1 ps at SS on macro-read paths into ``u_perceptron`` and
  ``u_pattern_table``.
- Clock-pin slew behind the entry gates (91.2 ps at TT).
- A ``make signoff`` from a clean checkout that runs through in one go.
