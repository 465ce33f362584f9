route-8e535b7: the detailed route of release-8e535b7, past its first pass
========================================================================

The global-route database of `release-8e535b7 <release-8e535b7.rst>`_,
routed in detail in the run's own checkout (updated to 6b48feb, which
changes only documents) with a violation report after every iteration::

    DETAILED_ROUTE_ARGS="-droute_end_iter 64 -verbose 1 -drc_report_iter_step 1" \
      make flow-do-5_2_route NUM_CORES=14

It answers the question that release-8e535b7 left open: whether the repair
passes clear what the first pass leaves, and where they fail. The host gave
the run less than before (``top`` showed 19% of the processor time taken
by the host), so the same first pass took 48 minutes instead of 33.5, with
the same 30,498 violations.

Iterations
----------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations at its end
     - Elapsed (min)
   * - 0 (first pass)
     - 30,498
     - 48.5
   * - 1
     - 9,645
     - 70.9
   * - 2
     - 8,965
     - 65.2
   * - 3 (stopped at half)
     - 7,292 at 50%
     - 31.1 at 50%

The run was stopped halfway through its fourth iteration, 3 hours and
40 minutes in. Each repair pass took an hour, iteration 2 cleared 680
violations and the first half of iteration 3 another 1,673, and what was
left sat in the two places below. At that rate the route would not have
ended within the working time, and a detailed route that is stopped leaves
no database behind. Its memory peaked at 22.8 GB.

Where the violations stand
--------------------------

``make drc-map`` (``scripts/drc_map.py``) on the report after iteration 1,
in 10 um bins, x east and y north from the core's lower left corner::

    drc_map: 9645 violations
       1544  Lef58EolKeepOut on M4
       1114  Lef58EolKeepOut on M2
       1086  Metal Spacing on M3
        635  Short on M4
        606  Metal Spacing on M4
        602  Short on M2

      110     .     6    40    26     4     .     .     .     .     .     .     .     .     .     .     .    11     .
      100     4    36    54    85    27     .     .     .     .     .     .     .     .     .     .     .    10     .
       90    21    65   185   235    43     6     .     .     .     .     .     .     .     .     .     .     4     .
       80    25   103   173   204    62     5     1     .     .     .     .     .     .     .     .     .     2     .
       70    42   186   294   330   194    93     9    20     5     5    13    12     .    15     .     1    14     .
       60    13   192   346   333   238   560   211   133    62    40    21    10    12    10    22    12    17     .
       50    13   165   486   720   424  1000   506    91    50    41    40     8    16    17    22    19    13     2
       40     7    54   106   155   105   124    24    18    14    17    27    21     4    11    11    18     5     .
       30    31    32    36    44     3     .     .     .     .     .     .     .     .     .     .     .    17     1
       20     2    24    13    19     6     .     .     .     .     .     .     .     .     .     .     .     4     .
       10     8     3     2     9    19     .     .     .     .     .     .     .     .     .     .     .    17     .
        0    13    38    14     8     5     .     .     .     .     .     .     .     .     .     .     .    17     4
              0    10    20    30    40    50    60    70    80    90   100   110   120   130   140   150   160   170

Two places hold almost all of them. The first is the west mouth of the
logic band, x = 20 to 70 um and y = 50 to 70 um, where the west band meets
the band between the macro rows: 5,100 violations, 1,000 in the one bin
at x = 50 to 60 um, y = 50 to 60 um. The second is the west band north of
the mouth (x = 10 to 40 um, y = 70 to 100 um). The logic band east of
x = 70 um, the macro channels and the southern half of the west band are
nearly clean, although their cells and pins are as dense: the south-west
bins hold 2,500 to 2,900 pins each, more than the mouth's 1,800 to 2,300.

What sets the mouth apart is its wire. In this run's global-route guides
(the ``5_1_grt`` database, summed per bin), the seven hottest bins use 80
to 95% of the M4 tracks, 67 to 86% of M6 and 73 to 79% of M2 and M3
together, before the power straps are taken off, against 7 to 16% of M4 in
the southern half of the west band. The band between the macro rows is
30 um tall and the macros block M1 to M4, so every west-to-east net that
stays below M5 passes through that 30 um, and the nets that climb to M6 to
cross over the macros find it nearly full as well.

The mouth also holds the spill of the issue queue. In the window
x = 50 to 60 um, y = 50 to 70 um, 62 of the 130 um\ :sup:`2` of cells are
queue cells (175 cells), and 162 of them are ``entry_lines`` registers,
whose lines go to the duplicate compare and the output select beside the
``pf_`` pins on the northern half of the west edge. The queue spills
because the west band is 75 to 83% full, and part of what fills it is not
the queue: the window x = 0 to 40 um, y = 0 to 30 um holds 532 flops of
the register file's counters and another 100 of the AXI slave and the
register file, placed near the AXI pins on the south edge at x = 9 to
47 um. The plan puts these at the south-west end of the logic band.

A probe tested whether the global route can take that load elsewhere: the
tree's database was routed globally again, once with the flow's reserve
and once with 30% more of M4 and 20% more of M2 kept free in the window
x = 20 to 70 um, y = 42 to 72 um (OpenROAD
``set_global_routing_region_adjustment``, one thread each). The first
converged after 17 extra iterations (548,683 um); the second still had 235
gcells over after 45 and was stopped. The global router found no other way for
the mouth's wire, so a fix has to take traffic or cells out of the mouth,
not reserve tracks in it.

Cell area of the tree's database, by source::

    issue queue registers and gates (named)   1,772 um2   4,879 cells
    other named modules                       1,020 um2   2,848 cells
    unnamed logic (flat synthesis)            2,741 um2  24,179 cells
    placement repair buffers                    270 um2   2,861 cells
    clock buffers and dummy loads               243 um2   1,488 cells
    cells named hold*                           147 um2   1,441 cells

Taps, end caps and port buffers make up the rest (82 um2). Of the
6,276 um2 of cells in the tree's database, against 5,683 um2 in the scan
netlist, the clock tree, the repair buffers and the hold cells take 660 um2
(10.5%).

Open
----

- No routed database: the run was stopped, so there is still no GDS, no
  ECO and no whole sign-off run.
- The report after iteration 0 is not written with
  ``-drc_report_iter_step 1``; the first map is the one after iteration 1.
- The fix for the mouth is not chosen, and none was run. Each candidate
  changes the floorplan or the placement and needs a run from the
  floorplan, judged at global route by the guides in the hot bins above
  and then by this map: keep the register file, its counters and the AXI
  slave out of the west band, so that the queue keeps to it and does not
  spill into the mouth, without moving them into the mouth instead (the
  AXI pins can move along the south edge, west of 85% of its width); or
  open the mouth by starting the macro rows further east, which the rows'
  length, already at the 3.1 um channel floor, does not allow without a
  taller core.
