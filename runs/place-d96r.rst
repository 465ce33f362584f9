place-d96r: setup repair after placement
========================================

The binary head pointer again (commit dc9048a, after the one-hot head of
6cd9353 had taken WNS to -162.6 ps through ``pf_ready``'s fanout to 96
registers), placed as variant ``trial96`` and followed by the flow's
``place_repair_timing`` stage (``make place VARIANT=trial96 NUM_CORES=6``,
then ``make flow-place_repair_timing``).

Setup at the slow corner, ideal clocks, before and after the repair stage
(57 s)::

    3_5_place_dp                  tns max -1267.08   wns max -67.45
    3_6_place_repair_timing       tns max -6.16      wns max -2.24
    u_issue_queue.staged_line[13]/D  -2.24
    u_issue_queue.staged_line[44]/D  -1.95

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - WNS (ps)
     - -67.45
     - -2.24
   * - TNS (ps)
     - -1,267
     - -6.2
   * - Cells
     - 35,530
     - 35,552
   * - SLVT share
     - 7.5%
     - 7.6%

The worst path before the repair ran from ``head[6]`` through the pointer's
decoder, five buffers and the 96-way select (an OA22 on a long wire took 134
ps). The west band is 68% dense, and 46% of the queue's 1,737 um\ :sup:`2` of
cells lies in it (``make west-band``); the rest spreads east into the logic
band.

The placed static drop with the specification's macro powers and an assumed
50 mW of cells (``make ir-place``) is 1.44% on VDD and 1.30% on VSS at 0.7 V.

Decisions
---------

- ``make place`` ends with the repair stage, and the checks read its
  database.
- The head select is rebuilt from a registered one-hot copy whose update does
  not depend on ``pf_ready`` (next run), to take the structural path out of
  the repair's hands.

Not checked in this run: hold (not repaired before the tree), clock tree,
routing, DRC.
