route-w48c: the first detailed route
====================================

The placement of `w48 <floorplan-w48.rst>`_, then ``make route
VARIANT=w48c NUM_CORES=7`` with the flow of commit be74138: the clock tree
with the macro clock buffers legalized before the repair, the global route
with its reserve at a fifth on M2 to M4 and 15% on M5 to M7, and the
detailed route. A clean-checkout run of the same commit at eight threads
(``make signoff``) came out identical up to the detailed route, with the
same wire length, and failed in the same place.

The tree
--------

In run w48 the macro clock buffers were placed beside the macros' clock
pins, inside channels without rows, and the repair after the tree fixed
hold with them there. The detailed placement that follows the repair moved
them out of the channels, up to 40 um, and the north row's weight macros
were then clocked late::

    post_cts: after repair
    worst slack max -7.74
    tns max -29.93
    worst slack min -31.10
    tns min -1204.69

    u_perceptron.u_weights_pc.u_bank1.u_macro/wd_in[4] (fakeram7_256x32)  305.30  274.19  -31.10 (VIOLATED)

``post_cts.tcl`` now legalizes the new buffers before the balancing and the
repair. In w48c the tree's repair ended at setup -7.7 ps (one endpoint) and
hold +8.6 ps, with 2,672 hold buffers.

The global route
----------------

With a fifth of the tracks in reserve on every layer, the global route of
the tree's database ended its 30 extra iterations with two gcells over::

    Total          2154122        832341           38.64%             2 /  0 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

One is at the west mouth of the logic band (52.4, 68.4 um), the other beside
the signature table's pins (51.9, 103.2 um), where weight-table write data
climbs to M6 to cross the north row. With 15% in reserve on M5 to M7, which
carry no cell pins, the route converged after 21 extra iterations: no
overflow and 557,820 um of wire. The repair at global route then reported
setup WNS -35.1 ps on 25 endpoints, the worst ``u_issue_queue.head[7]``,
and hold within its 10 ps margin but for 4.2 ps.

The detailed route
------------------

The detailed router stopped in its first pass, after 6 minutes::

    Failed to find a path between pin u_perceptron.u_weights_pc.u_bank0.u_macro/rd_out[17] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_perceptron.u_weights_pc.bank0_read_data\[17\] in worker of routeBox ( 87780 79800 ) ( 91770 83790 ).

37 nets into six macros failed, in channels of 3.0 to 5.7 um alike. The
macro pins are 24 nm squares on M4, 0.528 um apart. The M4 tracks lie at
12 + 48k nm and the M5 tracks at 12 + 48k nm; with the macros placed flush
with the core edge, every pin centre sat 12 nm off the M4 tracks and 4 nm
off the M5 tracks, so no track crossed any pin. The signature table's pins
also drew ``DRT-0419 No routing tracks pass through the center of Term``.

The floorplan script now moves each macro by less than one track, towards
its channel and away from the core edge, which puts all 1,663 macro signal
pins on both track grids (commit 86e438a). The floorplan check has a new
item, ``macros:pins_on_tracks``, which fails this run's database and a
planted 12 nm shift.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Tree and repair
     - setup -7.7 ps, hold +8.6 ps, 39,384 cells, 6,367 um2, SLVT 8.5%
   * - Global route and its repair
     - no overflow, 557,820 um; setup -35.1 ps (25 endpoints); 39,916 cells, 6,425 um2, SLVT 9.0%
   * - Detailed route
     - stopped by DRT-0255 after 6 minutes of its first pass (peak 17.6 GB)
