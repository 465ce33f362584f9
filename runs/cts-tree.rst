cts-tree: the first clock trees, base variant
=============================================

The design of commit 909b60f, placed with scan chains stitched (``make
place``, eight threads), then four clock tree runs (``make cts``) that differ
only in the project's hooks around the flow's tree builder. Latencies are
means over each group of register clock pins, midway between early and late,
from ``/opt/signoff/sdc.tcl``'s measurement on the saved tree database, with
placement parasitics and clock wires estimated on M5.

The stitcher put the 7,563 scan flops in eight chains of 945 and 946 flops
with 6 lockup latches, and ``make check-floorplan`` passed every item,
``scan:chains`` included. ``make scan-sim`` on the stitched netlist passed
(1,010 shift cycles, every chain at its length and inversion).

Run a: stock tree, macro clock pins on the nearest register leaf
-----------------------------------------------------------------

The tree builder treated the 97 clock gates as sinks of one tree
(``Clock net "clk_core" for macros has 97 sinks``) and then balanced the
gated branches::

    [INFO CTS-0033] Balancing latency for clock core
    [INFO CTS-0036]  inserted 21 delay buffers
    [WARNING CTS-0179] No paths found for pin u_axi_regs.cfg_train$_SDFFE_PN1P_/CLK.

Thirteen of those delay buffers stood in one chain ahead of the ``ctrl``
gate. With no paths yet for the generated clock, the builder had taken the
``ctrl`` branch's latency as zero, so that branch came out late::

    ungated registers    slow 288.2 ps   fast 167.4 ps
    issue queue gates    slow 288.5 ps   fast 163.7 ps
    ctrl registers       slow 514.0 ps
    worst hold           -466.8 ps  scan_in[1] -> u_axi_regs.write_word[1]/SI

Its first tree also met the flow's own scan timing: the worst setup paths
ran into SI pins at the 909 ps core clock. ``flow.sdc`` now gives the SI
pins the 10 ns of the shift clock as an 11-cycle multicycle, with hold at
the same edge.

Run b: macros one level up, delay chain trimmed by an estimate
----------------------------------------------------------------

``balance_clock_gates.tcl`` took nine buffers off the chain, by the sum of
their measured steps. Each macro's clock pin went on the net one level above
its nearest register's leaf, to clock it one buffer ahead. Four macros then
shared one such net, whose slew held back every leaf under it::

    core network latency   137.7 ps (a macro) to 562.0 ps (a register)
    setup skew             368.0 ps

Runs c and d: a buffer for each macro, balancing by measurement
---------------------------------------------------------------

Each macro now gets its own buffer beside its clock pin, of the leaf
buffer's size and fed from the net above that leaf. In run c the ``ctrl``
branch was still 61 ps late after the nine buffers came off, because taking
a buffer off also changes the slews around it. In run d the script
measures again after each pass and stops once every branch is within 15 ps:

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Run a
     - Run d
   * - Ungated registers (ps)
     - 288.2 (276 to 358)
     - 288.1 (277 to 324)
   * - Issue queue gates (ps)
     - 288.5 (246 to 314)
     - 289.6 (267 to 314)
   * - ctrl registers (ps)
     - 514.0
     - 288.1 to 293.6
   * - Macros (ps)
     - 323.2
     - 310.7
   * - Worst setup before repair (ps)
     - -283.0
     - -171.1
   * - Worst hold before repair (ps)
     - -466.8
     - -180.4

In run d the port registers sit within -8.8 to +5.6 ps of the core mean at
the slow corner (205 registers) and within -13.7 to +12.4 ps of the ``ctrl``
mean (101 registers).

What is left
------------

After the tree the worst setup paths end at the issue queue's entry gates::

    Endpoint: u_issue_queue.g_entry[53].u_clock_gate.u_icg (clock gating check)
     304.8  u_issue_queue.duplicate_seen$_SDFF_PN0_/CLK
    1121.3  u_issue_queue.g_entry[53].u_clock_gate.u_icg/ENA
    1041.4  u_issue_queue.g_entry[53].u_clock_gate.u_icg/CLK (909 + 162.4 - 30)
     -91.2  library setup time
    -171.1  slack (VIOLATED)

A gate is clocked at the top of its branch, about 140 ps ahead of the
registers, and the ICG's setup is 91 ps at the slow corner. The entry's 47
registers are spread over about 67 by 36 um, so its branch needs two buffer
levels. The repair after the tree brought the worst setup slack to -17.4 ps
(TNS -19.4 ps) and inserted 4,095 hold buffers, 2.1% of the area. At the
fast corner the flow's timing gives the ``ctrl`` branch the slow corner's
latency up to its gate, so part of that hold repair guards against misses
that one corner at a time would not show.
