release-86e438a: clean checkout, macro pins on the tracks
=========================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a clean clone of
commit 86e438a, with the build folder empty. It is the first run with the
macros moved onto the track grids (see `route-w48c <route-w48c.rst>`_).
It stopped in global routing, so neither the detailed router nor
``signoff`` ran.

The placement passed its floorplan check and legalized without a failure.
After the tree and its repair, setup read -16.3 ps (TNS -24.5 ps) and hold
+9.3 ps, with 2,880 hold buffers. The port registers sat -18.1 to +16.1 ps
from the core mean and -2.2 to +1.7 ps from the ctrl mean at the slow
corner.

The global route
----------------

The overflow fell to one gcell within 25 extra iterations and then stayed
at one to nine gcells until the 50th::

    congestion-5: 142   congestion-10: 56   congestion-15: 14   congestion-20: 5   congestion-25: 1
    congestion-30: 2    congestion-35: 1    congestion-40: 9    congestion-45: 1   congestion-50: 1

    Total          2207293        840503           38.08%             3 /  0 /  5
    [ERROR GRT-0116] Global routing finished with congestion.

All five gcells that were left are horizontal, in the column x = 51.9 to
53.0 um, four of them in the logic band at y = 63 to 72 um: the west mouth
of the band, as in w48 and w48c.

That column holds a pair of core M5 straps. The grid connects each M2 rail
to each M5 strap with a via stack, so every 0.27 um down the strap an M4
pad blocks the horizontal track at the rail, about one M4 track in six at
each strap pair, every 2.7 um across the core.

Probe
-----

The tree database of this run, with every other core M5 strap pair and its
via stacks taken out by a script (23,360 vias), routed globally with the
same settings and converged after 17 extra iterations, with no overflow and
560,823 um of wire. Its resources rose by 1.4% on M4, 3.4% on M3 and 6% on
M5.

The grid's core M5 straps are now at 5.4 um (commit 0b9fbfd). At the
placement that set them, the project's drop estimate with M5 at 5.4 and M7
at 21.6 read 2.4% on VDD, against a limit of 2.5%. M7 stays at 10.8 um here.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Tree and repair
     - setup -16.3 ps (TNS -24.5), hold +9.3 ps, 39,390 cells, 6,365 um2, SLVT 8.6%
   * - Global route
     - 5 gcells over after 50 extra iterations, 571,382 um
   * - Probe, M5 at 5.4 um
     - no overflow after 17 extra iterations, 560,823 um
