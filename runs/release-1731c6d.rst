release-1731c6d: the register file out of the west band
=======================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a clean clone of
commit 1731c6d, with the build folder empty and an empty HOME. It differs
from `release-8e535b7 <release-8e535b7.rst>`_ in two ways: the register
file and the AXI slave are held east of the macro rows during global
placement (`place-rf <place-rf.rst>`_), and the clock tree now starts from
the placement after its setup repair. Before, the flow copied the placement
for the tree before that repair, so the tree of release-8e535b7 started
from -116.4 ps instead of +1.3 ps.

Synthesis and floorplan came out as before (5,683.4 um\ :sup:`2` of cells,
starting utilization 50.00%). The placement equals that of place-rf, and
the tree's repair reported the same figures as a tree built on place-rf's
database at 4 threads, so these steps repeat at either thread count.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-8e535b7
     - release-1731c6d
   * - setup after the placement's repair, slow corner
     - +1.3 ps
     - -7.6 ps (one endpoint)
   * - cells after the placement's repair
     - 34,927
     - 35,005
   * - hold endpoints below the 5 ps margin after the tree
     - 1,390
     - 2,261
   * - hold buffers
     - 1,326
     - 2,122
   * - setup after the tree and its repair, slow corner
     - -15.4 ps, TNS -87.6 ps
     - -45.5 ps, TNS -308.0 ps
   * - hold after the tree's repair
     - +4.9 ps
     - +3.8 ps
   * - cells after the tree
     - 37,882
     - 38,764 (6,300 um\ :sup:`2`, SLVT 8.8%)
   * - core port registers around the mean, slow corner
     - -16.3 to +15.0 ps
     - -8.2 to +20.3 ps
   * - ctrl port registers around the mean, slow corner
     - -1.9 to +2.3 ps
     - -1.6 to +1.8 ps
   * - global route, extra iterations
     - 16
     - 3 (67 s at 14 threads)
   * - global-route wire
     - 551,482 um
     - 539,230 um

The tree's worst paths start at macro reads, which the typical-only model
gives 240 ps: from ``u_filter_history.u_reject_bank1`` through the
compare into ``u_perceptron.queue_count[0]`` (-28.4 ps before the last
legalization) and from the pattern banks into
``u_pattern_table.cache_data`` (-30.5 ps). The repair could not close them.
More of the issue queue now stands in the west band, and its scan inputs
from neighbouring flops took 800 more hold buffers, which the band holds
too: its bins reach 84 to 91% of their row area in the south
(x = 10 to 20 um, y = 10 to 40 um).

In the seven bins of the mouth that held most of route-8e535b7's
violations, the global route's guides fell on every layer but M7::

    layer   release-8e535b7   release-1731c6d   (um, the seven bins together)
    M2          14,906            13,482
    M3          14,638            13,564
    M4          12,763            10,195
    M5           9,469             7,895
    M6           8,376             4,906
    M7           3,875             5,308

and by layer over the whole design::

    Layer  Resource  Demand   Usage    release-8e535b7 demand
    M2     268198    135376   50.48%   139089
    M3     313249    172791   55.16%   181449
    M4     356487    161145   45.20%   165011
    M5     448237    140695   31.39%   143220
    M6     422398    118183   27.98%   132346
    M7     427724     67412   15.76%    48383

Detailed route
--------------

The first pass took 30.3 minutes at 14 threads (33.5 in release-8e535b7)
and left 8.6% fewer violations, most of the drop on M2 and M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      2      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    686      0    936      0     72      0     52      0
    EOL                  0    837      0    364      0    525      0    124      0     33      0      6
    Metal Spacing      271    534      0   1774      0   1319      0    747      0     77      0     20
    Recheck             13   2696      0   1906      0    660      0    194      0     23      0      0
    Short                0   1917     95    745     41   1294    110    761     15    169      5     57
    eolKeepOut           0   3993      0   1285      0   2680      0    684      0    141      0     18

    layer totals   release-8e535b7   release-1731c6d
    M2                 11,136             9,977
    M3                  6,380             6,074
    M4                  7,545             6,480
    M5                  2,503             2,510
    all                30,498            27,881

The first pass is not where the two runs part: route-8e535b7 lost most of
its violations in the repair passes and then stalled at the mouth. This run
was first stopped after its first pass, so that the work could land with
continuous integration run on it.

Repair passes
-------------

``make signoff`` was started again in the same checkout at 14 threads, with
``DETAILED_ROUTE_ARGS="-verbose 1 -drc_report_iter_step 1"`` in the
environment so that the router wrote its violations after every pass. It
repeated the first pass exactly (27,881 violations in 32.6 minutes) and
left 8,882 after the second, 73.6 minutes later (route-8e535b7: 9,645)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    372      0    238      0     29      0     30      0
    EOL                  0    238      0    169      0    269      0     61      0     14      0      8
    Metal Spacing      158    174      0   1046      0    495      0    138      0     20      0     10
    Recheck              8    225      0    208      0     35      0      1      0      0      0      0
    Short                0    413     23    398     11    527     11    102      2     23      2      4
    eolKeepOut           0   1071      0    556      0   1421      0    291      0     57      0     24

The mouth is clear now. ``make drc-map`` on that report puts 7,679 of the
8,882 violations inside the west band (x below 50 um), 219 at the mouth
(x = 50 to 70 um, y = 40 to 80 um) and 984 elsewhere, most of these along
the logic band. Inside the band they gather in its middle, from y = 30 to
90 um, with 758 in the bin at x = 10, y = 50 um::

    violations per 10 um bin, all layers (x east, y north, lower left corner)
     90    37    74   122   113    14     .     .     .     .     .
     80    52   243   197   135    20     .     1     .     .     .
     70    40   296   271   244   124     4     7     4     4     .
     60    47   207   474   297    67    63    21    16    39    11
     50    54   758   502   516   206    54    17    14    35    18
     40    88   314   380   511   142    26    27    27    21     8
     30    21   218   281   105    12     .     .     .     .     .
     20    23    24    21    11     7     .     .     .     .     .
           0    10    20    30    40    50    60    70    80    90

1,772 of the band's violations touch a clock net, 1,228 of them one of the
roots of the issue queue's 96 entry clock gates
(``u_issue_queue.g_entry[N].entry_clk`` and ``clknet_0_`` below it), which
the tree builder gives a non-default rule with double width and spacing
(201 nets with the rule in all, 8,466 um of guides), on M4 and above. Only 611 nets reach from
x < 45 um to x > 55 um, so the band's own wiring, not the traffic through
the mouth, fills its tracks. The band's cell area over its row area, from
the saved databases (x below 48 um, 10 um rows, queue cells and all
others)::

    y (um)   global placement   after the tree   of which hold buffers
    100          71.7%             75.5%              13 um2
     80          66.6%             74.5%              15 um2
     60          56.0%             62.0%              11 um2
     50          65.5%             76.1%              11 um2
     40          70.0%             79.8%              15 um2
     20          70.4%             72.9%              17 um2
     10          60.6%             67.1%              28 um2

Hold buffers take 3 to 6% of the band's rows and the tree's buffers up to
4%, so the density is set at global placement, where the queue's 4,567
cells (1,650 um2) and 11,980 gates that synthesis left without a module
name (1,518 um2) stand. Over the whole core the cells take 65% of the row area after the tree
(9,833 um2 of rows, since macros, halos and channels have none), the logic
band between the macro rows 67% and the eastern reserve 26%.

A global-route probe on this run's tree database (1 thread, the flow's layer
reserve) took the rule off the 192 nets of the entry gates' roots: demand
fell from 796,096 to 779,680 (2%), wire from 539,882 to 534,108 um, and
the extra rounds from 5 to 1.

Route-8e535b7 fell by 7% from its second to its third pass, so this
run would need many more hours of repair passes, and it was stopped in its
third pass. The next run ends the detailed route after its first pass
(``ROUTE_ITERATIONS=1``) so that GDS and the whole sign-off can be judged
while the band is replanned.

``make scan-sim`` (8 chains of 945 and 946 flops, 1 lockup latch, 1,010
cycles) and ``make four-state-sim`` pass on this run's stitched and
synthesized netlists.

Open
----

- A detailed route that converges: the west band's cells and wiring at
  60 to 80% of its rows, set at global placement.
- Setup of -45.5 ps after the tree, on macro-read paths, for the ECO after
  extraction or for placement.
- 2,122 hold buffers, most on scan inputs in the west band, whose south
  bins now reach 84 to 91% of their row area.
- The strip revision gives up the area where the register file now goes.
