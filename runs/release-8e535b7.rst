release-8e535b7: 5 ps hold margin, more M2 and M3 reserve
=========================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` on a clean clone of
commit 8e535b7, with the build folder empty and an empty HOME. It differs
from `release-90b3110 <release-90b3110.rst>`_ in the hold margin of the
tree's repair (5 ps, was 10) and the global route's reserve (30% on M2, 40%
on M3, 10% on M4 and M5, 5% on M6 and M7).

Placement and tree
------------------

The placement came out as in release-314441a, at 8 threads there and 14
here: 34,927 cells, setup repair to WNS +1.3 ps with ideal clocks. The
outline check reads::

    outline: core 170.856 x 113.940 um, cells 5683.4 um2, macros 8099.7 um2, starting utilization 50.00%

After the tree the repair found 1,390 hold endpoints below the margin (2,886
at 10 ps) and inserted 1,326 hold buffers (2,812). Setup reads -15.4 ps
(TNS -87.6 ps) and hold +4.9 ps at 37,882 cells. The port registers are as
in release-314441a: -16.3 to +15.0 ps from the core mean and -1.9 to
+2.3 ps from the ctrl mean at the slow corner.

``make scan-sim`` passes on the stitched netlist (8 chains of 945 and 946
flops, 3 lockup latches, 1,010 cycles) and ``make four-state-sim`` on the
synthesized netlist, both run in the run's checkout after it was stopped.

Global route
------------

It converged after 16 extra iterations (63, 20 and 2 gcells over at
iterations 5, 10 and 15), with 551,482 um of wire and less of it on M2 and
M3 than in release-90b3110::

    Layer  Resource  Demand   Usage    release-90b3110 demand
    M2     267995    139089   51.90%   156461
    M3     313249    181449   57.92%   218726
    M4     356487    165011   46.29%   152434
    M5     448237    143220   31.95%   121788
    M6     422398    132346   31.33%   127263
    M7     427724     48383   11.31%    31840

Detailed route
--------------

The first pass ran about a third faster than in release-90b3110, with fewer
violations at the same points::

    release-8e535b7:  Completing 30% with 7757 violations.   elapsed time = 00:04:24
                      Completing 40% with 7757 violations.   elapsed time = 00:07:58
    release-90b3110:  Completing 30% with 9278 violations.   elapsed time = 00:06:53
                      Completing 40% with 9278 violations.   elapsed time = 00:11:08

Since no repair pass could end within the working time, the run was stopped
at 40% of its first pass, and the first pass was run again from the same
global-route database with a violation report (``DETAILED_ROUTE_ARGS =
-droute_end_iter 1 -verbose 1 -drc_report_iter_step 1``, 14 threads) to
find where the violations stand.

That first pass ended with 30,498 violations after 33.5 minutes, against
37,588 after 42 in release-90b3110. By type and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    706      0    923      0     88      0     30      0
    EOL                  0    923      0    400      0    630      0    141      0     33      0      5
    Metal Spacing      252    661      0   1800      0   1673      0    727      0     85      0     14
    Recheck             19   2681      0   1925      0    671      0    254      0     72      0     18
    Short                0   2254    108    833     36   1583     75    673     15    228     11     23
    eolKeepOut           0   4617      0   1421      0   2988      0    708      0    177      0     16

against, in release-90b3110, 14,249 on M2 (now 11,136), 9,845 on M3 (now
6,380) and 7,895 on M4 (now 7,545). The reserve took a fifth of the
violations off M2 and a third off M3; M4 and M5, which carry no cell pins,
kept theirs, so the lower layers are not the only place where the router
has to work.
