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
was stopped after its first pass, about 37 minutes into the detailed route, so
that the work could land with continuous integration run on it; the repair
passes, and with them the answer whether the mouth now clears, are still
to come. The run's checkout and its global-route database are kept, so the
next run of ``make signoff`` in it starts at the detailed route.

``make scan-sim`` (8 chains of 945 and 946 flops, 1 lockup latch, 1,010
cycles) and ``make four-state-sim`` pass on this run's stitched and
synthesized netlists.

Open
----

- The detailed route's repair passes, GDS, the ECO, the whole sign-off.
- Setup of -45.5 ps after the tree, on macro-read paths, for the ECO after
  extraction or for placement.
- 2,122 hold buffers, most on scan inputs in the west band, whose south
  bins now reach 84 to 91% of their row area.
- The strip revision gives up the area where the register file now goes.
