route-1: first global route, base variant
=========================================

The clock tree of run d in `cts-tree <cts-tree.rst>`_ (flow of commit
6398c17, design 909b60f), then ``make route NUM_CORES=12``. The flow's
global route did not converge and was stopped after 37 minutes, so there is
no routed database from this run.

What the router printed
-----------------------

Three rounds of 30 extra iterations, each round starting after the router
dropped the clock non-default rules of some issue queue branches::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_issue_queue.g_entry\[30\].entry_clk
    [INFO GRT-0102] Start extra iteration 29/30
    [INFO GRT-0102] Start extra iteration 1/30

The resources left after the power grid and the flow's 25% adjustment::

    M2  289,599 of 402,977 (-28.1%)     M5  372,754 of 520,084 (-28.3%)
    M3  389,525 of 528,631 (-26.3%)     M6  325,924 of 480,145 (-32.1%)
    M4  308,527 of 415,800 (-25.8%)     M7  330,920 of 490,471 (-32.5%)

Diagnosis
---------

The placement was already crowded. In the global placement of this run the
placer's own estimate found overflow in 7.3% of its tiles, and its
routability mode answered each round by inflating cells and raising the
target density, from 0.62 to 0.74::

    [INFO GPL-0040] Routability iteration: 7
    [INFO GPL-0042] Number of overflowed tiles: 4501 (7.32%)
    [INFO GPL-0043] Average top 0.5% routing congestion: 1.2690
    [INFO GPL-0079] New target density: 0.7413597

The clock tree step then added 4,095 hold buffers. Traced to their loads,
2,948 of them delay a scan input (SI), 920 feed logic, 178 a flop's D pin and
24 a macro pin. 2,310 of them stand in the west band, whose density rose
from 66.7% at placement to 73.2%. A scan hop from QN to SI has about 30 ps
of clock-to-output at the fast corner against 7 ps of hold, 8 ps of
uncertainty and the flow's 10 ps margin, so every hop whose capture clock
is more than a few picoseconds late needs a buffer. In the west band the
chains hop between the branches of different issue queue entries.

Fixes for the next run
----------------------

- The HB delay cells are freed for hold repair. The platform bars every xp
  cell, and HB1xp67 to HB4xp67 give several times a buffer's delay for
  their area.
- The placement is judged again with a lower density and a ceiling on the
  routability mode's density (run ``trialp``).

Not run
-------

Detailed routing, GDS and sign-off.
