place-rf: the register file held east of the macro rows
======================================================

The detailed route of `route-8e535b7 <route-8e535b7.rst>`_ stalled at the
west mouth of the logic band, where the issue queue spilled out of the full
west band, and the south-west of that band held the register file, its
counters and the AXI slave (about 640 flops) near the AXI pins. This run
tests taking the register file out of the west band.

Setup: a copy of the checkout at 6b48feb with the floorplan database of
release-8e535b7 (the same synthesis and floorplan), then the placement
steps with a region for the 645 cells named ``u_axi_regs.*`` east of the
macro rows (x from 161.7 um to the core's east edge, full height),
``INCLUSIVE``, given to global placement only. With the region kept until
detailed placement, the legalizer failed on 31 repair buffers and gates
(``DPL-0036``), since it keeps every cell that is not a member out of a
region; the region is therefore released before detailed placement. The
detailed placement and the setup repair after it ran at 14 threads; the
global-route probe on each detailed placement ran at 7 threads with the
flow's layer reserve, two probes side by side.

Results, against the same steps of release-8e535b7:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-8e535b7
     - place-rf
   * - register-file cells in the west band
     - 645
     - 0
   * - queue cells in the logic band (x from 47.8 um, y 40 to 75 um)
     - 1,092
     - 361
   * - cell area in x = 40 to 60 um, y = 50 to 70 um (um2)
     - 216
     - 290
   * - global route of the placement, extra iterations
     - 9
     - 2
   * - its wire (um)
     - 511,669
     - 503,664
   * - M4 guides in the four bins x = 50 to 70 um, y = 50 to 70 um (um)
     - 8,072
     - 4,158
   * - M6 guides in the same bins (um)
     - 4,959
     - 530
   * - setup after the placement's repair, slow corner
     - +1.3 ps
     - -7.6 ps, one endpoint (``u_perceptron.queue_count[0]``)

The queue now keeps to its band and the mouth's wire falls by half on M4
and by nine tenths on M6, although the cells at the mouth itself are
denser: the queue gathers at the band's east edge, next to the logic it
feeds. M7 takes 55% more wire overall (20,251 to 31,338 um) and M6 18% less.
The worst path before repair (-308 ps, into the perceptron's training-event
register) is the counters' event wiring, which now crosses the die; repair
took it to -7.6 ps.

The change went into the flow (``flow/scripts/pre_global_place.tcl`` and
``pre_detail_place.tcl``), and the clean run that follows judges it by the
tree's timing, the global route and the detailed route.

Not checked here: the clock tree, hold, the detailed route, and the strip
revision, whose east edge takes away the area east of the macro rows, so
the register file needs another place there.
