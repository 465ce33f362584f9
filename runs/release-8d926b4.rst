release-8d926b4: first pass to GDS and the whole sign-off
=========================================================

A clean clone of commit 8d926b4, with the build folder empty and an empty
HOME, ran ``make signoff NUM_CORES=14 ROUTE_ITERATIONS=1
SIGNOFF_ARGS=--record``. Synthesis, floorplan, placement, the clock tree
and the global route repeated those of
`release-1731c6d <release-1731c6d.rst>`_ exactly (global route 795,602 of
demand, no overflow). The detailed route is ended early on purpose, since it
does not converge in the west band, so that GDS and every check of the
sign-off can be seen now.

The router takes the index of its last pass, counted from 0, so
``ROUTE_ITERATIONS=1`` began a second pass. The run was stopped in it,
the checkout was moved on to 35e5253, which passes ``ROUTE_ITERATIONS - 1``,
and ``make gds NUM_CORES=14 ROUTE_ITERATIONS=1`` resumed at the detailed
route. Nothing before the detailed route differs between the two commits.

Detailed route and GDS
----------------------

One pass, 32.5 minutes at 14 threads, left 27,881 violations, the same as
the first pass of release-1731c6d (see there for the table by layer and
the map). Fill, the flow's final report and the GDS took 6 minutes
more::

    Total wire length = 462334 um.
    Total number of vias = 561191.
    [INFO DRT-0199]   Number of violations = 27881.

Sign-off
--------

After the GDS, ``make signoff`` runs the ECO, and ``make eco``, started by
hand here, crashed (below). To see every check on this design, ``signoff run signoff/isere_spp.toml -D
variant=base --record -j 6`` ran on the database before the ECO. It took
15 minutes and ended::

    SIGNOFF FAIL isere_spp-base (not signed off): 6 passed; failed: placement, macros, grid, antenna,
    corners, sdc, constrained, exceptions, record; open: gatesim, equiv, rtl, structure, crossings,
    routing, power, ir, drc, lvs, parasitics, slack, clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults

The nine checks that failed failed only on their pending rows, under which
nothing failed any more: placement, macros, grid, antenna (the kit has no
antenna rules), corners, sdc, constrained, exceptions and record pass on
the routed design. Those rows are removed. design, bench, coverage,
mutants, size and goals pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result before the ECO
     - Cause
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
     - stopped reading the netlist
     - 26 balancing buffers ahead of the entry clock gates share their names
       with the nets they drive (``u_icg_balance_0``), which Verilog forbids
   * - parasitics
     - 26 nets without parasitics at each corner
     - the same 26 names
   * - routing, drc
     - 38 of 42 and 20 of 23 items fail
     - the detailed route ended after one pass
   * - lvs
     - 979 shorts
     - the same
   * - slack
     - setup -335 ps (func, SS), hold -68 ps (shift, SS)
     - see below
   * - clocks
     - clock-pin slew up to 108 ps at TT on 138 of 7,564 pins (limit 60)
     - leaves behind the entry gates, on the unfinished route
   * - electrical
     - 116 pins over the slew limit at SS, worst 0.40 ns on the entry gates'
       SE (limit 0.32)
     - the test-enable net to the 96 entry gates, not repaired after the
       global route

The worst path of each mode and corner (``scripts/worst_paths.py`` on the
run's timing reports)::

    mode   corner check group   slack ns  startpoint -> endpoint
    func   FF     setup ctrl     -0.0279  scan_in[7] -> u_axi_regs.read_word[8]$_DFF_P_
    func   FF     hold  core     -0.0087  u_issue_queue.entry_lines[3992]$_DFF_P_ -> u_issue_queue.entry_lines[196]$_DFF_P_
    func   SS     setup ctrl     -0.3354  scan_in[7] -> u_axi_regs.read_word[8]$_DFF_P_
    func   SS     hold  core      0.0022  u_access_in.a0_addr[12]$_DFF_P_ -> u_issue_queue.entry_lines[3373]$_DFF_P_
    func   TT     setup ctrl     -0.1347  scan_in[7] -> u_axi_regs.read_word[8]$_DFF_P_
    func   TT     hold  core     -0.0025  u_lookahead.cand_addr[28]$_SDFFE_PN0P_ -> u_issue_queue.entry_lines[2556]$_DFF_P_
    shift  FF     setup scan      4.6037  rst_ctrl_n -> u_axi_regs.s_axi_rdata[6]$_SDFFE_PP0P_
    shift  FF     hold  scan     -0.0450  s_axi_araddr[8] -> u_axi_regs.read_word[6]$_DFF_P_
    shift  SS     setup scan      4.3445  scan_in[7] -> u_axi_regs.read_word[8]$_DFF_P_
    shift  SS     hold  scan     -0.0679  s_axi_awaddr[4] -> u_axi_regs.write_word[2]$_DFF_P_
    shift  TT     setup scan      4.5265  rst_ctrl_n -> u_axi_regs.s_axi_rdata[6]$_SDFFE_PP0P_
    shift  TT     hold  scan     -0.0513  s_axi_araddr[8] -> u_axi_regs.read_word[6]$_DFF_P_

Two of these follow from moving the register file east of the macro rows
(`place-rf <place-rf.rst>`_). Chain 7 now begins at
``u_axi_regs.read_word[8]``, far from ``scan_in[7]`` on the south edge, and
the flow's hold repair put five buffers on that input, four of them delay
cells (0.43 ns in all at SS). In func mode the input's budget then leaves
-335 ps. The AXI inputs miss hold by up to 68 ps at the register file's
write and read registers in shift mode only; the flow repairs hold against
its own single set of constraints, and why these paths escaped it is not
traced yet. Behind these, the core paths miss setup by
66.9 ps at SS, the same figure as the flow's own timing of the routed
database (``make timing-final``: core -66.9 ps setup at the slow corner and
-8.7 ps hold at the fast one, ctrl -49.6 ps and -3.2 ps).

``make check-final VARIANT=base`` passes: 38,764 cells, SLVT 8.8%, every
floorplan, pin, routing-layer and scan item of the placed check holds on the
routed database (8 chains of 945 and 946 flops, 1 lockup latch).
``make test-check-final`` sees its planted fault (30,299 cells swapped to
SLVT) fail the SLVT item. ``make scan-sim`` and ``make four-state-sim`` on
the final netlist stop at compilation on the same 26 names.

``make views VARIANT=base`` wrote the slow corner's timing model, the
abstract, the pin order and the macro placement, and then stopped after the
fast corner's model on a ``return`` outside a procedure. With f7c59c9 it
writes every view: GDS, LEF, netlist, SPEF, both SDCs and a Liberty model a
corner, each corner in a session of its own (``pf_valid``'s clock-to-output
from 410 ps at the slow corner and 232 ps at the fast one, smallest load).
The views carry this design's routing violations and naming fault.

ECO
---

``make eco`` crashed in the setup repair, after 30 steps had taken setup
from -66.9 to -35.5 ps::

    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)
    Segmentation fault

Commit d67aa2b repairs slew and capacitance first (``repair_design``) and
skips buffer removal in the setup repair. On the same database at 3
threads it then inserted 11 buffers against 10 slew misses, resized 105
cells for setup, which reached +0.2 ps on the flow's parasitics, and put in
340 hold buffers for +5.0 ps hold. Its detailed route was still running
when this record was written.

The naming fix was tried on the same placement: its database was copied
into a clean clone of 2be2083, and the clock tree was built again there at 6
threads. The tree's netlist names the 26 buffers ``u_icg_balance_buffer_0``
and their nets ``u_icg_balance_net_0``, with no net and cell of one name
among its 38,838 wires and 41,059 instances. ``make scan-sim`` (8 chains of 945
and 946 flops, 1 lockup latch, 1,010 cycles) and ``make four-state-sim``
pass on it.

Fixes from this run
-------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Commit
   * - ``ROUTE_ITERATIONS`` was passed as the router's last pass index
     - 35e5253
   * - balancing buffers named like their nets
     - 2be2083
   * - the ECO's setup repair crashed in buffer removal; slew not repaired
     - d67aa2b
   * - ``make views`` stopped after the fast corner's model
     - f7c59c9

Open
----

- The detailed route, which must converge in the west band.
- The checks on the final netlist, with the naming fix.
- Setup of scan_in[7] in func mode and hold of the AXI inputs in shift mode,
  both from the register file's place in the east.
- The ECO through routing and extraction, and the whole ``make signoff``
  from one clean checkout.
