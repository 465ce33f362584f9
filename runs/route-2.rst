route-2: global route with the HB delay cells, base variant
===========================================================

The placement of `route-1 <route-1.rst>`_, then ``make route
NUM_CORES=12`` with the flow of commit b30fdc2, which frees the HB delay
cells for hold repair. The global route again ran round after round of
extra iterations and was stopped after 40 minutes, in its third round.

The tree and its repair
-----------------------

The tree and the balancing came out as in run d of `cts-tree
<cts-tree.rst>`_. The repair after the tree::

    [INFO RSZ-0032] Inserted 1509 hold buffers.
    post_cts: after repair
    worst slack max -17.49
    tns max -20.43
    worst slack min -10.35

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - route-1
     - route-2
   * - Hold repairs
     - 4,095 buffers
     - 1,509 (2,873 HB cells in the design)
   * - Standard cells
     - 41,765
     - 40,544
   * - Cell area (um2)
     - 6,518
     - 6,513
   * - Setup WNS / TNS (ps)
     - -17.4 / -19.4
     - -17.5 / -20.4
   * - SLVT share
     - 7.8%
     - 8.0%

The HB cells cut the number of hold cells by more than half, but not their
area, so the density of the west band stayed where it was.

Worst endpoints of the saved tree database (``flow.sdc``, slow corner for
setup, fast for hold, placement parasitics)::

    setup core  u_issue_queue.head[7]$_SDFFE_PN0P_/D                 -17.49
                u_issue_queue.head[5]$_SDFFE_PN0P_/D                  -1.04
                u_access_in.overrun_drop$_SDFF_PN0_/D                 -0.90
    setup ctrl  u_axi_regs.s_axi_rdata[25]$_SDFFE_PP0P_/D              9.03
    hold core   u_perceptron.e6_sig[9]$_DFF_P_/SI                     -10.35
                u_perceptron.u_weights_signature.u_bank1.u_macro/ce_in 8.04
    hold ctrl   u_axi_regs.s_axi_rdata[2]$_SDFFE_PP0P_/SI              10.41

The hold miss is a scan hop from an issue queue register to a perceptron
register whose clock arrives 46 ps later, left after the detailed placement
that follows the repair.

Diagnosis
---------

A second global route of the same database with the layer adjustment at
0.15 instead of the platform's 0.25 also went into extra iterations, so the
overflow is not a matter of the router's reserve. A wire-demand estimate
over 5 um bins (each net's bounding box, with 1/height of horizontal and
1/width of vertical wire per unit area) shows where it is. In the logic band
between the macro rows, from x = 35 to 105 um and y = 50 to 70 um, the
horizontal demand is 50 to 68 um of wire per um2, against about 62 tracks
per um on M2, M4 and M6 together before any reserve, while the vertical
demand there is 10 to 17. The band is about 30 um tall and carries every
west to east connection under the macros, which block M1 to M4.

.. image:: ../doc/images/isere_spp_demand.png

*The clock-tree database of route-2 with its horizontal wire demand
(``make demand-image``, drawn by ``scripts/report_wire_demand.tcl`` and
``flow/scripts/layout_image.py``): orange bins need over 75% of the 64.2
horizontal tracks per um of M2, M4 and M6, red bins need more than all of
them. The worst bin, at x = 76, y = 56 um, needs 78.6 um/um2.*

Traced back through logic to the nearest named register or net, 97% of the
horizontal demand in the band's middle (x = 55 to 100 um, y = 47 to 67 um,
47.6 um/um2) belongs to the issue queue, and 61% of it comes from nets
that span 30 to 80 um. Of the flops placed in that window, 642 are issue
queue registers and one is not. At placement only 48% of the queue's cells were inside
the west band, so its broadcast and select buses spread east through the
band. A lower placement density (0.56, with the routability mode held to
0.64, run ``trialp``) left the placer's own estimate unchanged at 7.4% of
its tiles over capacity.

Fence trial
-----------

Run ``trialf`` placed the same floorplan with the queue's 4,879 registers and
entry clock gates in an inclusive region over the west band (odb region and
group, created before the first global placement from a script given on the
command line, not kept in the flow). The band is too small for them at the
placer's density, and the placer's own estimate got worse, so the trial was
stopped in global placement::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    [INFO GPL-0042] Number of overflowed tiles: 11928 (19.39%)
    [INFO GPL-0079] New target density: 1.0364503

Run ``trialg`` repeated the fence with the placement density at 0.68, which
gave the same warning and the same estimate.

.. list-table::
   :header-rows: 1

   * - Placer's estimate, first routability round
     - base
     - trialp (density 0.56)
     - trialf (queue fenced)
     - trialg (fenced, density 0.68)
   * - Tiles over capacity
     - 7.69%
     - 7.36%
     - 14.43%
     - 14.42%
   * - Mean congestion of the worst 0.5%
     - 1.34
     - 1.33
     - 1.68
     - 1.70

What follows
------------

The overflow comes from the issue queue's place in the floorplan. At depth
96 the queue is about 1,770 um2 of cells, and the 30 um west band, which
also holds the access registers and the logic of the west macros, takes
only half of it. The rest spreads east through the logic band, where its
broadcast and select buses run west to east under macros that block M1 to
M4. A fence over the west band alone is too small for the queue at the
placer's densities. Routing needs room for the whole queue beside the
west edge, for example a wider west band with the west macros moved east
or into the band's ends, and a queue region sized from its cell area.
Placement and global route of such a floorplan are the next runs.
