Runs
====

Each row is a flow run that decided something. Timing is setup at the slow
corner with estimated placement parasitics, 30 ps uncertainty and 5%
derates, from OpenSTA on the saved database: with ideal clocks up to
placement, and with the clock tree after it. Cells are standard cells
without taps, endcaps and macros. For a routed run the timing is from the
flow's extraction, and the signoff figures are named. A record of each run
stands beside this file. ``signoff.csv`` holds the figures of the last
``signoff run --record`` and is written by that command: the rows named
``isere_spp-base-eco`` and ``isere_spp_strip-strip-eco`` come from
release-b61e713, those named ``isere_spp-base`` from release-8d926b4
before its ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - `place-d64 <place-d64.rst>`_
     - 8bc06e2
     - placement
     - -75.4
     - -13,953
     - not run
     - not run
     - not run
     - 31,942 (global placement)
     - 5,672 (scan netlist)
   * - `place-d96 <place-d96.rst>`_
     - a168ae4
     - placement
     - -59.9
     - -534
     - not run
     - not run
     - not run
     - 31,914 (global placement)
     - 5,651 (scan netlist)
   * - `place-d96r <place-d96r.rst>`_
     - dc9048a
     - placement and setup repair
     - -2.2
     - -6.2
     - not run
     - not run
     - not run
     - 35,552
     - 5,855
   * - `place-d96h <place-d96h.rst>`_
     - 909b60f
     - placement and setup repair
     - -2.6
     - -2.6
     - not run
     - not run
     - not run
     - 36,122
     - 5,953
   * - `cts-tree <cts-tree.rst>`_ (run d)
     - 6398c17
     - clock tree and its repair
     - -17.4
     - -19.4
     - -10.6 (4,095 hold buffers)
     - not run
     - not run
     - 41,765
     - 6,518
   * - `route-1 <route-1.rst>`_
     - 6398c17
     - global route, stopped after 37 min without converging
     - -17.4
     - -19.4
     - -10.6
     - not converged
     - not run
     - 41,765
     - 6,518
   * - `route-2 <route-2.rst>`_
     - b30fdc2
     - global route, stopped after 40 min without converging
     - -17.5
     - -20.4
     - -10.4 (1,509 hold repairs, HB cells)
     - not converged
     - not run
     - 40,544
     - 6,513
   * - `trialw <trialw.rst>`_
     - a96bb49, west band 40 um
     - global route, overflow left; detailed placement failed at eight threads
     - -1.3
     - -1.3
     - +9.8 (2,803 hold repairs)
     - extra iterations
     - not run
     - 39,709
     - 6,409
   * - `w44 <floorplan-w48.rst>`_
     - 2d5b572, west band 44 um
     - placement and setup repair, global route probe
     - +1.1
     - 0.0
     - not run
     - 493 after 15 extra iterations
     - not run
     - 35,014
     - 5,829
   * - `w48 <floorplan-w48.rst>`_
     - 2d5b572, west band 48 um
     - clock tree, global route converged, stopped in its repair
     - -7.7
     - -29.9
     - -31.1 (macro clock buffers moved after the repair)
     - 0
     - not run
     - 39,303
     - 6,359
   * - `w48c <route-w48c.rst>`_
     - be74138
     - detailed route, stopped by DRT-0255 (macro pins off the tracks)
     - -35.1 (global route)
     - not read
     - within its margin but 4.2 ps (global route)
     - 0
     - not run
     - 39,916
     - 6,425
   * - `release-86e438a <release-86e438a.rst>`_
     - 86e438a, clean checkout
     - global route, 5 gcells over after 50 extra iterations
     - -16.3 (tree)
     - -24.5 (tree)
     - +9.3 (2,880 hold buffers)
     - 5
     - not run
     - 39,390
     - 6,365
   * - `release-0b9fbfd <release-0b9fbfd.rst>`_
     - 0b9fbfd, clean checkout
     - global route with no overflow; its repair at global route crawled (see record)
     - -8.5 (tree)
     - -15.2 (tree)
     - +9.7 (2,672 hold buffers)
     - 0
     - not run
     - 39,291
     - 6,351
   * - `r0b <route-r0b.rst>`_
     - 0b9fbfd, no repair at global route
     - detailed route stopped twice in its first pass (25,078 violations at 80%)
     - -8.5 (tree)
     - -15.2 (tree)
     - +9.7 (tree)
     - 0
     - unfinished
     - 39,291
     - 6,351
   * - `release-314441a <release-314441a.rst>`_
     - 314441a, clean checkout
     - global route, 84 to 133 gcells over through 50 extra iterations; stopped
     - -15.4 (tree)
     - -92.8 (tree)
     - +8.6 (2,812 hold buffers)
     - 93 (iteration 35)
     - not run
     - 39,348
     - not read
   * - `release-90b3110 <release-90b3110.rst>`_
     - 90b3110, release-314441a continued from its tree
     - detailed route, stopped in its first repair pass (31,042 violations at 40%; 37,588 after the first pass)
     - -15.4 (tree)
     - -92.8 (tree)
     - +8.6 (2,812 hold buffers)
     - 0
     - 37,588 (first pass)
     - 39,348
     - not read
   * - `release-8e535b7 <release-8e535b7.rst>`_
     - 8e535b7, clean checkout
     - detailed route, first pass (30,498 violations in 33 minutes at 14 threads); stopped
     - -15.4 (tree)
     - -87.6 (tree)
     - +4.9 (1,326 hold buffers)
     - 0
     - 30,498 (first pass)
     - 37,882
     - not read
   * - `route-8e535b7 <route-8e535b7.rst>`_
     - 6b48feb, release-8e535b7 continued from its global route
     - detailed route, stopped halfway through iteration 3 after 3 h 40 min at 14 threads (30,498, 9,645 and 8,965 violations after iterations 0 to 2)
     - -15.4 (tree)
     - -87.6 (tree)
     - +4.9 (1,326 hold buffers)
     - 0
     - 7,292 (iteration 3 at 50%)
     - 37,882
     - 6,210
   * - `place-rf <place-rf.rst>`_
     - 6b48feb with the register-file region, from release-8e535b7's floorplan
     - placement and setup repair, then a global-route probe (2 extra iterations)
     - -7.6
     - -7.6
     - not run
     - 0 (probe)
     - not run
     - 35,005
     - 5,820
   * - `release-1731c6d <release-1731c6d.rst>`_
     - 1731c6d, clean checkout
     - detailed route, second pass, resumed in the same checkout (27,881 and 8,882 violations after passes 1 and 2, 7,679 of these in the west band); stopped in the third
     - -45.5 (tree)
     - -308.0 (tree)
     - +3.8 (2,122 hold buffers)
     - 0
     - 8,882 (second pass)
     - 38,764
     - 6,300
   * - `release-8d926b4 <release-8d926b4.rst>`_
     - 8d926b4, clean checkout, resumed at the detailed route at 35e5253
     - GDS after one detailed pass; ``signoff run`` on every check before the ECO; ECO crashed, fixed in d67aa2b
     - -66.9 (routed, SS, core); -335 on scan_in[7]
     - -2,255 (routed, flow)
     - -8.7 (routed, FF); -68 in shift
     - 0
     - 27,881 (one pass), 979 shorts
     - 38,764
     - 6,300
   * - `route-ndr <route-ndr.rst>`_
     - 8d926b4's tree database, probe scripts at 3 threads
     - first detailed pass with the entry gates' roots on the default rule
     - not timed
     - not timed
     - not timed
     - 0
     - 19,466 (first pass; 27,881 with the rule)
     - 38,764
     - 6,300
   * - `release-0b159c6 <release-0b159c6.rst>`_
     - 0b159c6, clean checkout
     - stopped in the first detailed pass: the tree's hold repair left false fast-corner misses into ctrl registers
     - -63.6 (tree)
     - -399.5 (tree)
     - -148.8, TNS -2,711 (tree)
     - 0 (2 extra iterations)
     - stopped (4,098 at 30%)
     - 38,825
     - not read
   * - `release-45f8dde <release-45f8dde.rst>`_
     - 45f8dde, clean checkout; resumed at 5bc6c51 after the ECO's route stopped (DRT-1231)
     - GDS after one detailed pass, the ECO routed again in one pass, ``signoff run`` on every check of the ECO's design
     - -67.1 (signoff, func, SS)
     - -747.1 (routed, flow)
     - -65.3 (signoff, shift, SS); func met at every corner
     - 0 (3 extra iterations)
     - 18,930 (one pass), 18,867 after the ECO, 1,011 shorts
     - 39,093
     - 6,334
   * - `eco-corner <eco-corner.rst>`_
     - 67a4c07 and 8e2aa58's probe scripts, on release-45f8dde's ECO design and release-67a4c07's flow route (four threads) and ECO design (12 threads)
     - repair with one corner per session; each probe stopped before or in its route
     - -55.15 before, none after the repair (release-67a4c07's route, SS, before the route)
     - -1,841 before
     - -70.4 in the shift form before, +5.07 after the repair (134 buffers), before the route
     - not run
     - 19,574 after the first pass (c3, stopped); DRT-1231 in the first pass (c4)
     - 254 cells changed
     - not read
   * - `release-67a4c07 <release-67a4c07.rst>`_
     - 67a4c07, clean checkout, one invocation
     - GDS with the route run to the end, the ECO routed again to the end, ``signoff run`` on every check of the ECO's design, the project's checks and views
     - -68.6 (signoff, func, SS)
     - -516.8 (signoff, func, SS)
     - -68.5 (signoff, shift, SS); func met at every corner
     - 0 (3 extra iterations)
     - 0 router violations (flow and ECO); signoff routing, DRC (44 of 216 windows) and LVS pass
     - 39,063
     - 6,332
   * - `place-strip <place-strip.rst>`_
     - ea092b1, strip revision from release-67a4c07's base results (four threads)
     - placement and setup repair, then the clock tree and its repair
     - -0.07 (placement); -51.55 after the tree
     - -0.07 (placement); -901.4 after the tree
     - +1.86 (placement, FF); -123.01 after the tree, the false ``read_word[8]/SI`` endpoint
     - not run
     - not run
     - 35,174 (placement); 38,648 after the tree
     - 5,831

   * - `setup-67a4c07 <setup-67a4c07.rst>`_
     - 5c66419 (``make setup-breakdown``), on release-67a4c07's ECO design
     - one-corner timing of the signed design, SS and FF
     - -68.6 (SS, as signoff)
     - -516.8 (SS, as signoff)
     - +10.3 (SS), +1.5 (FF), func
     - not run
     - not run
     - 39,063
     - 6,332
   * - `closure-67587c7 <closure-67587c7.rst>`_
     - 67587c7 to c7bae71, on release-67a4c07's placement (six threads for the tree, ten for the routes)
     - tree, route, one ECO round and ``signoff run``
     - -36.9 after the tree (two-corner estimate); -40.6 on the route and -18.4 after the ECO round (signoff, func, SS)
     - -36.9 after the tree; -188.1 on the route; -76.6 after the ECO round
     - -68.6 on the route (signoff, shift, SS); shift met and func -10.5 at FF after the ECO round
     - 0 (2 extra iterations)
     - 0 after the eighth pass (flow route); 2,356 after the ECO's partial route
     - 38,773 after the tree
     - not read
   * - `release-22ca9d3 <release-22ca9d3.rst>`_
     - 22ca9d3, clean ``make signoff`` at 14 threads, two ECO rounds
     - GDS, two ECO rounds, ``signoff run``, project checks, views
     - -14.2 after the tree (two-corner estimate); -34.8 on the flow's route (one-corner, SS); -1.0 after the ECO (signoff, func, SS)
     - -14.2 after the tree; -546.8 on the route; -1.0 after the ECO
     - -67.2 on the route (one-corner, SS); -0.7 at FF after the ECO (signoff, func and shift)
     - 0 (1 extra iteration)
     - 0 after the eighth pass (flow route and each ECO route); signoff's check: 24,554 markers on the ECO's database, written after the extraction
     - 38,778 after the route; 39,079 after the ECO
     - 6,358
   * - `release-72c58c0 <release-72c58c0.rst>`_
     - 72c58c0, clean ``make signoff`` at 12 threads, two ECO rounds
     - GDS, two ECO rounds, ``signoff run``, project checks, views
     - -14.2 after the tree (two-corner estimate); -34.8 on the flow's route (one-corner, SS); -113.0 after the ECO (signoff, func, SS; hold buffers of the last fast session)
     - -14.2 after the tree; -546.8 on the route; -523.5 after the ECO
     - -67.2 on the route (one-corner, SS); met at every corner after the ECO (+6.9 at FF, signoff)
     - 0 (1 extra iteration)
     - 0 after the last pass of each route; signoff's routing, DRC and LVS items all pass
     - 39,726 after the ECO
     - 6,426
   * - `release-1b8e77e <release-1b8e77e.rst>`_
     - 1b8e77e, clean ``make signoff REVISIONS=base`` at 12 threads, two ECO rounds; ``SIGNOFF PASS``
     - GDS, two ECO rounds, ``signoff run``, project checks, views
     - +38.9 on ``head[7]`` after the useful-skew step, -14.2 on the ``ctrl`` scan input (two-corner estimate); -35.6 on the flow's route (one-corner, SS); +16.6 after the ECO (signoff, func, SS)
     - -14.2 after the tree; -641.2 on the route; 0 after the ECO
     - -69.3 on the route (one-corner, SS); +7.9 at FF after the ECO (signoff)
     - 0 (1 extra iteration)
     - 0 after each route; signoff's routing, DRC and LVS pass
     - 39,749 after the ECO
     - 6,401
   * - `strip-route <strip-route.rst>`_
     - 6f6f391, the strip from its placement to its GDS at three threads, no ECO
     - GDS, ``signoff run`` on the flow's route
     - -21.4 after the tree (two-corner estimate); -96.3 on the route (signoff, func, SS)
     - -124.6 after the tree; -1,315 on the route (signoff)
     - -12.1 at FF (func), -41.7 at SS (shift), signoff
     - 0 (557,653 um of guides)
     - 0 after the sixth pass; signoff's routing, DRC and LVS pass
     - 38,899 after the route
     - 6,331

   * - `strip-band <strip-band.rst>`_
     - parent of the band's commit, the strip to its tree at six threads with two west band settings
     - clock tree
     - +21.3 after the tree with a 10 um band at 50% (two-corner estimate); +15.2 with 8 um at 60%
     - 0 after the tree, both
     - not judged (the tree's two-corner hold is the ECO's to repair)
     - not run
     - not run
     - not counted
     - not counted

   * - `release-fb5333d <release-fb5333d.rst>`_
     - fb5333d, ``make signoff`` of both revisions from a clean clone, stopped in the strip's ECO
     - base: signed (SIGNOFF PASS, and ``--release`` PASS); strip: flow route, first ECO round's slow session
     - base +16.6 (signoff, SS); strip +21.3 after the tree, -163.5 on the flow route (signoff, SS), +0.9 after the first slow session's repair
     - strip -8,341 on the flow route (signoff)
     - base +7.9 at FF; strip -17.9 at FF on the flow route (signoff)
     - 0 (strip: 580,156 um of guides)
     - base clean (signoff); strip 0 after the fifteenth pass, routing passes (signoff)
     - base 39,749
     - base 6,401

   * - `strip-reroot <strip-reroot.rst>`_
     - 86e0e41, the strip's ECO on release-fb5333d's strip route, stopped in its first round's route
     - first ECO round's slow session; its route unfinished
     - +4.4 after the slow session's repair, by its own count on the round's input extraction (head[7])
     - not judged
     - -17.9 at FF before the fast session's repair
     - not read
     - 1,429 after the 26th pass (167 after the 25th), when stopped
     - not counted
     - not counted

   * - `release-bd7f178 <release-bd7f178.rst>`_
     - bd7f178 (the RTL of 39e8c5d), ``make signoff REVISIONS=base`` from a clean clone, the strip beside it
     - base: two ECO rounds, signoff fails setup and slew; strip: flow route, no ECO round
     - base -4.0 (signoff, SS); strip -147.0 (signoff, SS)
     - base -10.7; strip -5,959 (signoff)
     - base +8.5 at FF; strip -13.4 at FF (signoff)
     - 0
     - both 0 after the route's last pass, routing and DRC pass (signoff)
     - base 40,079; strip 38,985
     - base 6,435; strip 6,342
   * - `release-b61e713 <release-b61e713.rst>`_
     - 0dcb1eb to the route, the ECO at b61e713 and its third round at ae28fff (the RTL of 39e8c5d), from a clean clone, the strip beside it
     - base: three ECO rounds, SIGNOFF PASS and ``--release`` pass; strip: flow route, no ECO round
     - base +18.4 (signoff, SS); strip -147.0 (signoff, SS)
     - base 0; strip -5,959 (signoff)
     - base +8.3 at FF; strip -13.4 at FF (signoff)
     - 0
     - both 0 after the route's last pass, routing and DRC pass (signoff)
     - base 40,144; strip 38,985
     - base 6,440; strip 6,342

Floorplan history
-----------------

The floorplan gives the 96-entry issue queue a 47.8 um west band. With the
first 30 um band half of the queue spread into the logic band between the
macro rows, whose horizontal tracks its buses then overflowed
(`route-2 <route-2.rst>`_). The wider band is paid for by the macro
channels, which shrink towards 3.1 um and hold no cells below 5 um
(`floorplan-w48 <floorplan-w48.rst>`_). The macros are moved onto the
routing tracks, since their off-track pins stopped the first detailed route
(`route-w48c <route-w48c.rst>`_), and the core's M5 straps stand 5.4 um
apart, since the via stacks under straps 2.7 um apart left the band's west
mouth a few tracks short (`release-86e438a <release-86e438a.rst>`_).
