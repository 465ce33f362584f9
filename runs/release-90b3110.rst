release-90b3110: global route converged, detailed route too slow
================================================================

The clean run of `release-314441a <release-314441a.rst>`_ continued in the
same checkout at commit 90b3110 (``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record``): synthesis, placement and the tree were up to
date, and the global route ran again with 15% reserve on M4 and 10% on M6.

Global route
------------

It converged after 19 extra iterations (gcells over at iterations 5, 10
and 15: 57, 16 and 2)::

    M2              308662        156461           50.69%             0 /  0 /  0
    M3              419097        218726           52.19%             0 /  0 /  0
    M4              353022        152434           43.18%             0 /  0 /  0
    M5              444907        121788           27.37%             0 /  0 /  0
    M6              422096        127263           30.15%             0 /  0 /  0
    M7              376419         31840            8.46%             0 /  0 /  0
    Total          2324203        808512           34.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 550376 um

Detailed route
--------------

The detailed route reached every pin, but its first pass left 37,588
violations after 42 minutes at 14 threads, and its first repair pass had
brought them to 31,042 at 40% after another 31 minutes::

    Completing 30% with 9278 violations.
    Completing 60% with 17275 violations.
    Completing 100% with 32349 violations.
    [INFO DRT-0199]   Number of violations = 37588.
    [INFO DRT-0195] Start 1st optimization iteration.
    Completing 40% with 31042 violations.
    elapsed time = 00:31:07, memory = 19891.04 (MB).

At that rate the route would not have ended within the working time, and
the run was stopped. No DRC report was written (the router writes one
every fifth iteration).

Diagnosis
---------

The global-route database, read in 10 um bins (cell area, pins, and the
length of global-route guides per layer against each layer's tracks),
shows where the router has to work. Over the whole core, 41,625 cells
(taps included) take 6,426 um2 of the rows' 9,833 um2, 65.4%: the 50%
starting utilization counts the synthesized cells against all the core
outside the macros, and the rows leave out the channels and halos. The west band holds cells at 60 to
83% of its area and 1.7 to 2.9 pins per um2, and its M2 and M3 guides
fill 80 to 95% of the tracks; the logic band's two middle rows (y = 50 to
70 um) are as full on M2. M5 to M7 carry 8 to 30% of their tracks.

Of the 2,907 hold buffers in the database, 2,283 stand in the west band
(x below 50 um), up to 117 in one 100 um2 bin. Before the tree's repair, the scan inputs'
hold slack at the fast corner (placement parasitics) was::

    SI: below -20 ps 31, -20 to 0 ps 621, 0 to 5 ps 826, 5 to 10 ps 1,221, above 10 ps 4,864
    D:  below -20 ps 104, -20 to 0 ps 61, 0 to 5 ps 7, 5 to 10 ps 27, above 10 ps 9,759

So 2,081 of the 2,886 endpoints that the repair buffered (HOLD_SLACK_MARGIN
10 ps, on top of the 8 ps hold uncertainty of the constraints) met hold
already, and 1,248 had 5 ps or more.

Fix
---

Two changes go into the next run, in the commit of this record. The hold margin
drops to 5 ps, which on this database would have left about 1,250 endpoints
unbuffered, most of them in the band; the ECO after routing repairs what
extraction shows. The global route keeps more of M2 and M3 for the detailed
router. Probes of this run's tree database, 50 extra iterations with the
congestion allowed:

==========================================  ==========  ==========  ==========  ==========
Reserve (M2, M3, M4, M5, M6, M7)            Iterations  Overflow    M2 wire     M3 wire
==========================================  ==========  ==========  ==========  ==========
20, 20, 15, 15, 10, 15 (this run)           19          0           156,461     218,726
25, 30, 15, 15, 10, 10                      14          0           145,318     194,974
30, 30, 15, 15, 10, 10                      22          0           136,925     195,192
30, 40, 10, 10, 5, 5                        17          0           135,264     174,230
40, 35, 15, 10, 5, 5                        over 26     24 to 57    stopped     stopped
==========================================  ==========  ==========  ==========  ==========

Wire is the router's demand in tracks (gcell units) per layer. The fourth
row moves the most wire off M2 and M3, and is the one taken.

