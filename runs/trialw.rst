trialw: a 40 um west band
=========================

The flow of commit a96bb49 with the west band at 40 um instead of 30
(``make place VARIANT=trialw NUM_CORES=4 WEST_BAND=40``, from the base
synthesis), then ``make flow-grt VARIANT=trialw WEST_BAND=40 NUM_CORES=6``.
It tests the diagnosis of `route-2 <route-2.rst>`_: that the issue queue,
half of which did not fit a 30 um band, overflowed the logic band.

The floorplan script fitted the wider band by taking the spare width out of
both rows and shrinking the south row's channels::

    macros: north row channels at 100% of their pin-derived width, 0.65 um between groups
    macros: south row channels at 77% of their pin-derived width, 0.00 um between groups

``make check-floorplan`` and its eight planted faults pass on the placed
design, as does ``signoff --early``.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (30 um)
     - trialw (40 um)
   * - Queue cells inside the west band
     - 48.4%
     - 65.7%
   * - West band density
     - 66.7%
     - 60.9%
   * - Placer's estimate, tiles over capacity (first round)
     - 7.69%
     - 5.52%
   * - Worst horizontal wire demand after placement (um/um2)
     - 68.7
     - 54.5
   * - Setup WNS / TNS after the tree's repair (ps)
     - -17.5 / -20.4
     - -1.3 / -1.3
   * - Hold after the tree's repair (ps)
     - -10.4
     - +9.8
   * - Hold repairs
     - 1,509
     - 2,803
   * - Standard cells after the tree
     - 40,544
     - 39,709
   * - Port registers from their clock's mean, slow corner (ps)
     - -8.8 to +5.6 (core)
     - -17.5 to +7.0 (core), -2.1 to +2.2 (ctrl)

The horizontal demand in the logic band fell by a fifth, to 85% of the 64.2
tracks per um of M2, M4 and M6, and timing after the tree is all but met.
The global route still ran a full round of 30 extra iterations (about 35
minutes) without removing the overflow, dropped the clock rule of one
issue queue branch, and started a second round::

    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_issue_queue...
    [INFO GRT-0102] Start extra iteration 1/30

So the band is still short of room once the router's 25% reserve is
counted.

The balancing left 19 of the queue's entry branches 15 to 19 ps late,
because nothing stood ahead of their gates that could come off. One core
port register (``u_access_in.a0_addr[4]``) sits 17.5 ps ahead of the mean.

A clean-checkout CI run of the flow with the 40 um band, at eight threads
instead of four, failed in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  u_perceptron.u_weights_confidence.writeback_data\[17\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

These registers belong to the confidence weight pair in the south row,
whose channel the wider band had shrunk to 3.6 um. The flow therefore keeps
the 30 um band. The next floorplan has to find the queue its room without
starving the south row's channels, and the logic band still needs room for
its own traffic.
