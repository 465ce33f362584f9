place-d96h: one-hot head select, base variant
=============================================

The design of commit 909b60f (one-hot head select from a registered copy),
placed as variant ``base`` with the flow of commit ba385b2 (``make place
VARIANT=base NUM_CORES=6``, which ends with the flow's
``place_repair_timing`` stage), then ``make timing-place``, ``make image``
and ``make check-floorplan``.

Synthesis gave 34,439 cells. The floorplan script computed a core of 171.1 by
113.9 um from 5,706 um\ :sup:`2` of scan-netlist cells, a starting
utilization of 50.08% and an aspect of 1.50. The floorplan check passed on
all its items.

Setup at the slow corner, ideal clocks, before and after the repair stage::

    3_5_place_dp                  tns max -2363.91   wns max -69.84
    3_6_place_repair_timing       tns max -2.61      wns max -2.61

    Startpoint: u_issue_queue.issue_line[10]$_DFF_P_
    Endpoint: u_issue_queue.full_drop_seen$_SDFF_PN0_
      77.06   77.06 ^ u_issue_queue.issue_line[10]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     132.50  209.56 ^ place8341/Y (BUFx5_ASAP7_75t_L)
      ... buffers to the 98 line compares ...
      90.61  402.50 v _53009_/Y (XNOR2x2_ASAP7_75t_R)
      ... AND4 x3, OR4 x3, OR3 x2 of the duplicate reduction ...
      14.79  844.32 ^ u_issue_queue.full_drop_seen$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
              -2.61   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-d96r`` (binary head)
     - ``place-d96h`` (one-hot head)
   * - WNS before repair (ps)
     - -67.45
     - -69.84
   * - TNS before repair (ps)
     - -1,267
     - -2,364
   * - WNS after repair (ps)
     - -2.24
     - -2.61
   * - TNS after repair (ps)
     - -6.2
     - -2.6
   * - Cells after repair
     - 35,552
     - 36,122
   * - SLVT share
     - 7.6%
     - 8.1%
   * - West band density
     - 68.1%
     - 66.7%

Diagnosis
---------

The head decoder is gone from the worst paths. Before the repair the worst
endpoints are now the staged register behind ``pf_ready``: 590 ps of input
delay, an OR3 and two buffers reach about 100 load enables. The repair stage
sizes that tree, and only the duplicate flag misses after it, by 2.6 ps, on
the 96-way compare's reduction. The one-hot head costs 97 registers and
gains nothing after the repair; it is kept because it takes the decoder off
the select, which was the worst path before the repair in ``place-d96r``.

The remaining miss is within the specification's 5% of the period for
placed timing (45 ps). Hold is not repaired before the clock tree.

Not checked in this run: hold, clock tree, routing, DRC.
