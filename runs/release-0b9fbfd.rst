release-0b9fbfd: clean checkout, M5 straps at 5.4 um
=====================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a clean clone of
commit 0b9fbfd, with the build folder empty: the 48 um west band, the
macros on the track grids, the core's M5 straps at 5.4 um and the global
route's reserve at a fifth on M2 to M4 and 15% above.

Placement and tree
------------------

The placement legalized without a failure, and its setup repair ended at
WNS +0.7 ps with ideal clocks. Its drop estimate (``make ir-place``, the
specification's macro powers and an assumed 50 mW of cells) reads 1.29% on
VDD and 1.49% on VSS, against 1.44% and 1.30% with the M5 straps at 2.7 um
in run place-d96r, which placed a 30 um band.

``make check-floorplan`` on the placed database fails one item::

    FAIL macros:pins_facing_logic: every pin edge faces open core or its partner's pins across at least 3.0 um:
      u_perceptron.u_weights_pc_delta.u_bank0.u_macro 2.95 um, u_perceptron.u_weights_pc_delta.u_bank1.u_macro 2.95 um

The shift onto the tracks had narrowed that pair's 3.03 um channel by two
M5 pitches. Commit f5a6c2c sizes the channels from a floor of 3.1 um, which
leaves 3 um after the shift, and takes the band to 47.8 um so that the
south row still fits. This run keeps the 2.95 um channel.

``make scan-sim`` passes on the stitched netlist (8 chains of 945 and 946
flops, 4 lockup latches, 1,010 cycles) and ``make four-state-sim`` on the
synthesized netlist.

After the tree and its repair, setup reads -8.5 ps (TNS -15.2 ps) and hold
+9.7 ps, with 2,672 hold buffers. The port registers sit -15.4 to +7.9 ps
from the core mean and -26.1 to +10.9 ps from the ctrl mean at the slow
corner; the ctrl extreme is ``u_axi_regs.write_word[2]``.

Global route
------------

The global route converged with no overflow after about 20 extra
iterations, against 50 without convergence in
`release-86e438a <release-86e438a.rst>`_::

    congestion-5: 91   congestion-10: 28   congestion-15: 5   congestion-20: 4
    Total          2244766        806820           35.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 551496 um

The repair that follows the global route (``repair_design``) then slowed
to a few hundred nets a minute, against 33 seconds for the whole step in
w48c. A stack of the running process shows each repeater that it inserts
asking the global router for the parasitics of the changed nets, and the
router running its maze search again for them::

    #0  grt::Graph2D::getUsageRedH(int, int) const ()
    #2  grt::FastRouteCore::mazeRouteMSMD(...)
    #5  grt::GlobalRouter::updateDirtyRoutes(bool) ()
    #6  est::EstimateParasitics::ensureWireParasitic(sta::Pin const*, sta::Net const*) ()
    #7  rsz::Resizer::resizeToTargetSlew(sta::Pin const*) ()
    #8  rsz::RepairDesign::makeRepeater(...)

It had passed 36,000 of its 40,221 nets 43 minutes after the global route
ended. Run `r0b <route-r0b.rst>`_ takes this run's tree database through
the global and detailed route without the repair at global route, so that
the detailed route is judged in this session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement and its repair
     - WNS +0.7 ps, 34,856 cells, 5,807 um2, SLVT 9.0%
   * - Tree and repair
     - setup -8.5 ps (TNS -15.2), hold +9.7 ps, 39,291 cells, 6,351 um2, SLVT 8.6%
   * - Global route
     - no overflow, 551,496 um
