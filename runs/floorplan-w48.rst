floorplan-w48: a west band that holds the issue queue
======================================================

Runs w44 and w48 placed the design of commit 2d5b572 with the west band at
44 and 48 um (``make place VARIANT=w44 WEST_BAND=44 NUM_CORES=7``, and the
same at 48, from the base synthesis). They test the conclusion of
`route-2 <route-2.rst>`_ and `trialw <trialw.rst>`_: the queue needs room
beside the west edge, and the rows must give it up without starving the
channels that detailed placement needs.

The floorplan script now shrinks every channel of a row towards a 3 um floor
by the same fraction, instead of scaling it down to the row's width::

    macros: north row channels 3.00 3.79 3.79 3.79 5.69 um, 0.00 um between groups
    macros: south row channels 3.11 3.03 3.03 3.11 um, 0.00 um between groups

A first try kept cells out of the narrow channels with placement blockages.
The global placer does not read them, and detailed placement then failed on
56 cells that it had put inside, among them tie cells of the weight macros::

    [INFO DPL-0035]  u_perceptron.u_weights_pc.u_bank0.u_macro_49
    [ERROR DPL-0036] Detailed placement failed.

The flow's own tap cell script (``flow/scripts/tapcell.tcl``) drops the row
pieces under 3 um instead, so that a channel under 5 um has no rows between
its 1 um halos. Both runs then placed and passed ``make check-floorplan``
and its eight planted faults.

Judged at placement
-------------------

A global route of the placed database with 15 extra iterations
(``global_route -allow_congestion``, M2 to M7, the platform's reserve of a
quarter of the tracks) gives the overflow that is left. Every overflowed
gcell of w48 is horizontal, at x = 50 to 70 um and y = 40 to 80 um, where
the west band's traffic enters the logic band. With a fifth of the tracks
in reserve the same route converged after 13 extra iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (30 um, route-2)
     - w44
     - w48
   * - Queue registers and gates inside the band
     - 48.4%
     - 73.5%
     - 78.1%
   * - Band density
     - 66.7%
     - 63.1%
     - 60.9%
   * - Setup WNS after placement repair (ps)
     - -2.6
     - +1.1
     - +3.5
   * - Cells, area (um2), SLVT
     - 36,122
     - 35,014, 5,829, 8.9%
     - 34,901, 5,817, 8.9%
   * - Overflow after 15 extra iterations, reserve 0.25
     - not converged (several rounds)
     - 493 (M2 53, M4 163, M6 275)
     - 126 (M2 36, M4 54, M6 36)
   * - Wire length (um)
     -
     - 580,241
     - 539,151
   * - Overflow, reserve 0.20
     - 
     - not run
     - 0 after 13 iterations, 520,001 um

The flow keeps the 48 um band. Its routing stage sets the reserve to a
fifth (``flow/scripts/pre_global_route.tcl``), while the placer keeps
estimating with a quarter, since the floorplan stage stores the platform's
setting for it. The south row's channels are at their floor, so the band
cannot grow further without moving a macro out of that row.
