release-314441a: clean checkout, global route without convergence
=================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 314441a, with the build folder empty and an empty HOME: the 47.8 um
west band, channels from a 3.1 um floor, no repair at global route
(``SKIP_INCREMENTAL_REPAIR``), and the global route's reserve at a fifth on
M2 to M4 and 15% on M5 to M7.

Placement and tree
------------------

The placement's setup repair ended at WNS +1.3 ps with ideal clocks
(``u_issue_queue.full_drop_seen``). After the tree and its repair, setup
reads -15.4 ps (TNS -92.8 ps, worst ``u_issue_queue.head[7]``) and hold
+8.6 ps, with 2,812 hold buffers and 39,348 cells. The tree script's port
report::

    port clocks: ctrl slow: mean insertion 289.3 ps over 104 registers; 101 port registers from -1.9 to +2.3 ps of it
    port clocks: core slow: mean insertion 283.1 ps over 7462 registers; 205 port registers from -16.3 to +15.0 ps of it
    port clocks: core fast: mean insertion 162.5 ps over 7462 registers; 205 port registers from -7.0 to +19.5 ps of it

The ctrl port registers, which spread -26.1 to +10.9 ps in
`release-0b9fbfd <release-0b9fbfd.rst>`_, are within 2.3 ps of their mean.

Global route
------------

The global route did not converge. Gcells over capacity in the reports of
every fifth extra iteration::

    congestion-5: 211   congestion-10: 89   congestion-15: 38   congestion-20: 133
    congestion-25: 87   congestion-30: 110  congestion-35: 93

Every one of them was horizontal and one track over, and every one lay at
x = 50 to 60 um: the mouth of the logic band between the two macro rows,
through which every wire between the issue queue in the west band and the
logic band passes, and, north of it, the channel between the band and the
signature table's west pins. A typical entry::

    violation type: Horizontal congestion
    srcs: net:_02903_ net:_04536_ net:_05088_ net:_05146_ net:net4132 net:_30369_ net:_30532_
    comment: capacity:6 usage:7 overflow:1
    bbox = (54.1500, 89.4900) - (54.7200, 90.0600) on Layer -

After the 50th iteration the router took the non-default rule off the clock
root (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_0_clk_core_regs``) and began 50 more. The run was stopped there.

Diagnosis and fix
-----------------

Run release-0b9fbfd, with the same reserve and a 48 um band, had converged
in about 20 iterations; the 0.2 um narrower band and the wider channels
moved the placement enough to leave the mouth one track short. Only
horizontal layers were over. Two global-route probes of this run's tree
database, with 50 extra iterations and the congestion allowed so that the
end state shows:

=========================================  ==========  ===========  ============
Reserve                                    Iterations  Overflow     Wire (um)
=========================================  ==========  ===========  ============
M2, M3 20%; M4 15%; M5 15%; M6 10%; M7 15%  11          0            546,426
M2 15%; M3 20%; M4 15%; M5 15%; M6 10%;     13          0            545,861
M7 15%
=========================================  ==========  ===========  ============

Commit 90b3110 takes the first: it frees tracks only on the horizontal
layers above the cells' pin layers. The run was continued in the same
checkout at 90b3110 (``make signoff NUM_CORES=14``): synthesis, placement
and the tree were up to date, since none of their inputs changed, and the
global route ran again (`release-90b3110 <release-90b3110.rst>`_).
