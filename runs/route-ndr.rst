route-ndr: the entry gates' roots without the non-default rule
==============================================================

Probes on the clock-tree database of
`release-8d926b4 <release-8d926b4.rst>`_ (``4_cts.odb``), in OpenROAD
sessions of their own at 3 threads, to judge changes to the clock tree and
the global route by the first detailed-route pass. Each probe reads the
database, changes what it tests, sources ``flow/scripts/pre_global_route.tcl``
(the flow's layer reserve), runs ``pin_access``, the global route with the
flow's options, and one detailed pass (``-droute_end_iter 0``). The scripts
and logs stay in the build cache; what they did is written here.

Probe e2: the rule taken off the 192 entry-gate roots
------------------------------------------------------

The tree builder gives the root nets of every tree a non-default rule of
double width and spacing. Each of the 96 entry clock gates starts a tree
of its own, and its two root nets (the gate's output and the net below its
first buffer) took part in 4,328 of the 21,269 violations that the first
pass of release-8d926b4 left in the west band (x below 49 um), most of
them spacing on M3 to M5. The probe sets the rule of every net whose name
ends in ``entry_clk`` to none (192 nets) and changes nothing else.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-8d926b4 (14 threads)
     - probe e2 (3 threads)
   * - global-route demand, extra iterations
     - 795,602, 3
     - 780,305, 1
   * - global-route wire
     - 539,230 um
     - 534,699 um
   * - violations after the first pass
     - 27,881
     - 19,466
   * - of these in the west band
     - 21,269
     - 12,813
   * - band violations on an entry clock net (on a root net)
     - 5,414 (4,328)
     - 1,670 (848)
   * - violations outside the band
     - 6,612
     - 6,653
   * - detailed-route wire, vias
     - 462,334 um, 561,191
     - 458,410 um, 555,461

By layer after the pass (probe e2)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    378      0    405      0     35      0     38      0
    EOL                  0    723      0    235      0    317      0     34      0     10      0      1
    Metal Spacing      286    405      0    997      0    453      0     84      0     16      0      5
    Recheck             18   2667      0   1947      0    647      0    170      0     24      0      3
    Short                0   1357     58    417     24    809     39    460     11    122      3     45
    eolKeepOut           0   3615      0    774      0   1566      0    213      0     51      0      3

The pass took 56 minutes at 3 threads. The band's violations fall by 40%
and those outside it do not change. The rule is taken off these nets in
the flow from 0b159c6 on (``flow/scripts/post_cts.tcl``); the core and
ctrl trees keep it.

``make drc-map`` on the probe's report: the band still holds the most, 100
to 500 a bin, against 90 to 270 a bin along the logic band::

    violations per 10 um bin, all layers (x east, y north, lower left corner)
      110   131   114    67    80    72     2     .     .     .     .     .     .     .     .    11     .    13
      100   103   250   181   200   140     5     .     .     .     .     .     .     .     1    33     6     4
       90   144   259   248   229   116    10     2     .     .     .     .     .     .     2    19     3    38
       80   182   294   297   279   189     6     1     .     3     .     .     .     .     .    28     1    11
       70   146   500   323   329   341    49    28    21    43    45    63    14     3    60    65   119    88
       60   144   238   182   293   222   183   130   185   216   155   198   172   115   171   140   271   193
       50   189   420   451   453   342   180   114   150   189   198   178   175   201   207   144   199   169
       40   167   368   309   359   205   101   117   188   141    93   108   141    92    89   124   120   109
       30   124   258   435   295    78     .     1     .     .     .     .     .     .     .     .     .    52
       20   121   177   155   131    82     .     .     .     .     1     .     .     .     .     .     .    38
       10   165   234    84   106   100     8     4     .     .     .     .     .     .     .     .     .    24
        0   132   154   206   180    89     4     1     .     .     .     .     .     .     .     .     .    18
              0    10    20    30    40    50    60    70    80    90   100   110   120   130   140   150   160

Probe e4: the second pass
-------------------------

The global route of probe e2, routed in detail for two passes in a session
of its own at 3 threads (``-droute_end_iter 1``). The first pass repeated
e2's exactly (19,466 violations, 58 minutes); the second took 69 minutes
and left 4,861, against 8,882 after the second pass of release-1731c6d
with the rule on. 3,698 of them lie in the west band, 323 on an entry
clock net::

    violations per 10 um bin, all layers (x east, y north, lower left corner)
      110     5     6    35    13    11     .     .     .     .     .     .     .     .     .     4     .     .
      100    23    56    81    48    21     .     .     .     .     .     .     .     .     .     4     1     4
       90    27    54   102    81    26     4     .     .     .     .     .     .     .     .     .     .     .
       80    19   129    94    82    27     .     1     .     .     .     .     .     .     .     8     1     .
       70    37   143    71   139    54    10     1     5     4     3    16     .     1     .     8    37    33
       60    33    67    71   144   146    26    17    26    20    32    34    51    13    10     8    93    24
       50    41   175   198   155   134    81    32    21    43    20    24    49    25    22    23    41    34
       40    12   125   125   221   116    35    24    31    10     6    14    50    14     .    10    29     6
       30    10    87   151    40     7     .     .     .     .     .     .     .     .     .     .     .     7
       20    13    19    18    10     6     .     .     .     .     .     .     .     .     .     .     .     .
       10    20    36     8    19    20     .     .     .     .     .     .     .     .     .     .     .     .
        0    13     9    62     7     9     .     .     .     .     .     .     .     .     .     .     .     .
              0    10    20    30    40    50    60    70    80    90   100   110   120   130   140   150   160

The most common kinds are end-of-line keep-out on M4 (836) and M2 (732)
and spacing on M3 (561).

Probe e5: release-45f8dde's global route, routed to the end
------------------------------------------------------------

The global-route database of `release-45f8dde <release-45f8dde.rst>`_
(``5_1_grt.odb``, entry roots on the default rule), routed in detail in a
session of its own at 12 threads with the router's own pass limit and a
report after every pass. The first pass repeated the flow's exactly::

    pass                       violations   minutes
    0                              18,930      16.2
    1                               4,260      19.1
    2                               3,639      14.6
    3                                  87       7.9
    4 (guides tiles)                    6       3.5
    5 (guides tiles)                    6       0.9
    6 (stubborn tiles)     running at the time of writing

After the second pass 2,932 of the 3,639 violations lay in the west band
and 124 at its mouth (x = 49 to 70 um); the third pass, which rips up with
a different cost schedule, cleared nearly all of them. So with the entry
roots on the default rule the detailed route converges to a handful of
violations in about an hour at 12 threads, where the runs with the rule
fell by only 7% a pass after the second. The flow has ended its route
after one pass since release-8d926b4 (``ROUTE_ITERATIONS=1``); the next
run routes to the end.

Probe e1 (stopped): padding as well
------------------------------------

The first probe also padded every cell by one site on each side and
legalized again on the tree's database. The legalizer moved cells 0.6 um
on average and up to 34.5 um, the placement's wire grew by 8%, and the
global route's demand rose to 843,868 with 579,568 um of wire. With the
wire that much longer the probe could not have told what the padding did
for pin access, so it was stopped before its detailed pass, and padding
stays to be tried from global placement, where the placer accounts for it.

Probe e3 (stopped): a larger reserve on M2 to M4 over the band
---------------------------------------------------------------

A region reserve over the band (M2 45%, M3 50%, M4 35%, M5 20%) on top
of the flow's layer reserve was meant to lift the band's wire onto M6 and
M7, which its guides fill to 29 and 37% of their tracks. The global
router warned ``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65530``
on the gcells whose capacity was already 0 and reported M2 and M4 with
negative use (-1,133% and -1,095%), so its capacities were wrong, and the
probe was stopped in its extra iterations.

Entry clock trees: what is left
-------------------------------

The placer lays the queue out by bit, not by entry: the 47 registers of
one entry lie across up to 37 by 58 um of the band. Each entry tree has
four leaf nets of about 12 registers; on this run's tree their
half-perimeters reach a median of 45 um and up to 105 um, and with the
placement estimate 129 register clock pins see more than 60 ps of slew at
the slow corner (92.8 ps at worst). These are the pins that signoff found
over 60 ps at TT on the routed design. On the placement of release-0b159c6,
which builds the same entry trees, a ``CTS_CLUSTER_DIAMETER`` of 20 um
changed the core tree only: the entry trees came out the same (480
buffers, 384 leaves, same spans). On that placement, a script that split
each entry's registers into groups of at most 16 within 24 um and gave
each group a copy of its gate needed 1,236 copies, 13 for each entry,
about 320 um\ :sup:`2` of gates in the band's 5,404 um\ :sup:`2` of rows,
so it was dropped before the tree was built.

Hold buffers on scan paths
--------------------------

On release-8d926b4's tree, 1,478 of the band's 1,570 hold buffers drive a
scan input. Over all scan hops from one register's output to the next
register's scan input (fast corner, placement parasitics, after the
tree's repair), the capture clock's lead over the launch clock is::

    capture minus launch    hops without    hops with
    latency (ps)            hold buffers    hold buffers
    -30 to -20                   29              -
    -20 to -10                  679               4
    -10 to 0                  2,846             190
    0 to 10                   2,242             840
    10 to 20                     78             623
    20 to 30                      -              23

A hop whose capture register clocks later than its launch register by
more than a few ps needs a buffer: the scan input's hold time, the 8 ps
of uncertainty and the flow's 5 ps margin exceed the register's clock to
output time. Neighbouring registers sit on different entries' trees, so
the order of a chain by location alone meets such a step at about one hop
in five (1,680 of 7,554 hops here).
