Setup misses of release-67a4c07 at SS
=====================================

Release-67a4c07 reads -68.6 ps of setup in func mode at SS on 25 endpoints
(TNS -516.8 ps). Twelve of them, and 464.5 ps of the TNS, start at one read
port of the reject table's second bank (``u_filter_history.u_reject_bank1.u_macro``,
read data bit 8). The other 13 are port and register paths of 0.2 to 9.6 ps.
Every figure below is from the routed, signed design of release-67a4c07 (the
ECO's ``6_final.odb``) with signoff's SS extraction, unless it says otherwise.

What was run
------------

Two OpenROAD 26Q2 sessions were run through the flow's ``run`` target, each
with one corner's Liberty loaded: ``CORNERS=slow`` and ``CORNERS=fast``. Each
read the ECO's ``6_final.odb`` and ``6_final.spef``, then ``constraints/func.sdc``
with the tree marked as built, the platform's ``setRC.tcl`` and propagated
clocks, as signoff's timing step does. The SPEF is signoff's SS extraction
(it differs from signoff's ``SS.spef`` only in the ``*DATE`` line, and signoff's
SS, TT and FF files are one extraction). ``make setup-breakdown`` runs both
sessions (``scripts/setup_paths.tcl``) and writes the tables
(``scripts/setup_table.py``). Given TT's slacks in place of SS's, the table
script fails on 26 rows, as it should.

The sessions match signoff exactly:

==========  ===============================  ===============================
Corner      This session                     signoff, release-67a4c07
==========  ===============================  ===============================
SS setup    -68.626 ps, TNS -516.850 ps, 25  -68.626 ps, TNS -516.848 ps, 25
SS hold     +10.295 ps                       +10.295 ps
FF setup    +119.042 ps                      +119.042 ps
FF hold     +1.462 ps                        +1.462 ps
==========  ===============================  ===============================

Each of the 25 endpoint slacks agrees with signoff's ``sta.tsv`` to 0.001 ps,
and ``setup_table.py`` fails if one does not, or if a path's parts do not add up
to its slack within 0.35 ps. The paths were written with ``report_checks
-fields input_pin``, so a wire's delay stands on its own line rather than inside
the next gate's delay as in signoff's ``setup.rpt``.

Two placement traces read the flow's own databases of release-67a4c07
(``3_3_place_gp`` to ``5_route``), without timing: ``trace_placement.tcl``
and ``trace_operand.tcl``.

Failing paths
-------------

All times are in ps at SS. *Launch* is the clock arrival at the startpoint's
clock pin (for a port, at the reference register of its input delay) and
*Capture* is the arrival at the endpoint's clock pin less one period. *Skew*
is capture less launch. *Clk-Q* is the macro's or register's clock to output
(for a port, the 590 ps input delay plus the port's own delay). *Wire 1* is
the wire from the start's output pin to the first gate, with that net's
routed length (um) and load (fF). *Levels* and *Logic* count every gate except
buffers, which go into *Wire+buf* with every wire. Register names are given
without their ``$_...`` cell suffix.

==  =======================================  =====================================  =====  ======  =======  =====  =====  ===============  ======  =====  ========  =====  ====  ====
#   Startpoint                               Endpoint                               Slack  Launch  Capture  Skew   Clk-Q  Wire 1 ps/um/fF  Levels  Logic  Wire+buf  Setup  Unc   CRPR
==  =======================================  =====================================  =====  ======  =======  =====  =====  ===============  ======  =====  ========  =====  ====  ====
1   u_filter_history.u_reject_bank1.u_macro  u_perceptron.queue_count[0]            -68.6  311.9   259.8    -52.1  239.8  31.2/128/23.5    12      461.3  184.8     24.4   30.0  15.1
2   u_filter_history.u_reject_bank1.u_macro  u_perceptron.inc_train_events[0]       -57.9  311.9   246.0    -65.9  239.8  31.2/128/23.5    11      442.0  187.1     21.9   30.0  19.8
3   u_filter_history.u_reject_bank1.u_macro  u_perceptron.queue_count[1]            -57.4  311.9   259.7    -52.2  239.8  31.2/128/23.5    11      454.8  185.4     19.0   30.0  15.1
4   u_filter_history.u_reject_bank1.u_macro  u_perceptron.inc_train_drops[0]        -56.1  311.9   255.9    -56.0  239.8  31.2/128/23.5    10      419.6  206.5     32.8   30.0  19.8
5   u_filter_history.u_reject_bank1.u_macro  u_perceptron.queue_count[2]            -43.7  311.9   259.6    -52.3  239.8  31.2/128/23.5    10      409.6  204.3     31.5   30.0  15.1
6   u_filter_history.u_reject_bank1.u_macro  u_perceptron.inc_train_events[1]       -42.2  311.9   251.4    -60.5  239.8  31.2/128/23.5    10      422.0  189.1     29.6   30.0  19.8
7   u_filter_history.u_reject_bank1.u_macro  u_perceptron.staged_evict_slot[0]      -31.4  311.9   260.8    -51.1  239.8  31.2/128/23.5    9       404.9  210.7     18.9   30.0  15.1
8   u_filter_history.u_reject_bank1.u_macro  u_perceptron.inc_train_drops[1]        -30.4  311.9   255.5    -56.4  239.8  31.2/128/23.5    10      418.9  185.8     28.3   30.0  19.8
9   u_filter_history.u_reject_bank1.u_macro  u_filter_history.inc_useful[0]         -25.7  311.9   252.4    -59.5  239.8  31.2/128/23.5    9       430.2  168.4     31.4   30.0  24.8
10  u_filter_history.u_reject_bank1.u_macro  u_perceptron.staged_access             -24.1  311.9   260.5    -51.4  239.8  31.2/128/23.5    9       392.1  210.6     24.1   30.0  15.1
11  u_filter_history.u_reject_bank1.u_macro  u_perceptron.staged_evict_slot[1]      -20.8  311.9   260.4    -51.5  239.8  31.2/128/23.5    10      420.2  185.3     18.1   30.0  15.1
12  pf_ready                                 u_issue_queue.head[0]                  -9.6   309.4   259.8    -49.6  591.0  0.0/2/0.5        4       192.3  36.5      19.0   30.0  0.0
13  pf_ready                                 u_issue_queue.head[7]                  -8.3   309.4   259.6    -49.8  591.0  0.0/2/0.5        6       184.6  37.8      24.2   30.0  0.0
14  u_issue_queue.head_moved                 u_issue_queue.staged_line[15]          -8.0   303.6   280.4    -23.2  123.9  0.4/2/3.8        8       481.1  261.1     17.5   30.0  19.8
15  acc_addr[34]                             u_access_in.a0_addr[34]                -6.4   309.4   275.9    -33.5  597.3  0.0/14/3.2       0       0.0    234.7     19.8   30.0  0.0
16  u_filter_history.u_reject_bank1.u_macro  u_perceptron.staged_evict              -6.0   311.9   260.1    -51.8  239.8  31.2/128/23.5    8       403.9  184.6     19.9   30.0  15.1
17  u_access_in.a0_valid                     u_filter_history.buffer_fields[1][28]  -4.9   292.4   253.9    -38.5  92.9   14.3/125/32.1    7       466.8  281.0     24.7   30.0  19.8
18  u_access_in.a0_valid                     u_filter_history.buffer_fields[1][33]  -3.3   292.4   255.1    -37.3  92.9   14.3/125/32.1    7       466.7  280.7     24.7   30.0  19.8
19  u_access_in.a0_valid                     u_filter_history.buffer_fields[1][7]   -3.3   292.4   252.0    -40.4  92.9   14.3/125/32.1    7       467.2  277.2     24.5   30.0  19.8
20  u_access_in.a0_valid                     u_filter_history.buffer_fields[1][42]  -2.7   292.4   255.4    -37.0  92.9   14.3/125/32.1    7       467.0  280.0     24.7   30.0  19.8
21  u_access_in.a0_valid                     u_filter_history.buffer_fields[1][31]  -2.3   292.4   256.1    -36.3  92.9   14.3/125/32.1    7       467.0  280.4     24.6   30.0  19.8
22  pf_ready                                 u_issue_queue.head[6]                  -2.2   309.4   259.5    -49.9  591.0  0.0/2/0.5        5       161.2  37.7      41.2   30.0  0.0
23  u_access_in.a0_valid                     u_filter_history.buffer_fields[1][5]   -1.0   292.4   249.9    -42.5  92.9   14.3/125/32.1    7       463.9  275.7     24.8   30.0  19.8
24  u_access_in.a0_valid                     u_filter_history.buffer_fields[1][3]   -0.3   292.4   250.3    -42.1  92.9   14.3/125/32.1    7       464.2  275.5     24.4   30.0  19.8
25  pf_ready                                 u_issue_queue.head[3]                  -0.2   309.4   267.8    -41.6  591.0  0.0/2/0.5        5       191.2  37.1      18.1   30.0  0.0
==  =======================================  =====================================  =====  ======  =======  =====  =====  ===============  ======  =====  ========  =====  ====  ====

The places are in um. *Start-end* is the Manhattan distance from the start's
output pin to the endpoint, *Along path* adds the distances from each driver
to the next gate's pin, and *Routed* adds the routed length of every net that
the path uses. The last two columns give the hold slack at each endpoint, at
SS and from the FF session, which bounds how much faster the path can become.
Every pin of every path, with its place and net, is in ``reports/slow/places.tsv``.

==  ==========  ==============  ============  =========  ==========  ======  =======  =======
#   Start x,y   First gate x,y  Endpoint x,y  Start-end  Along path  Routed  Hold SS  Hold FF
==  ==========  ==============  ============  =========  ==========  ======  =======  =======
1   145.0,3.5   47.5,6.6        82.0,53.9     113        486         520     123.7    55.8
2   145.0,3.5   47.5,6.6        99.6,68.5     110        510         547     189.4    95.7
3   145.0,3.5   47.5,6.6        83.3,53.9     112        487         521     126.3    65.7
4   145.0,3.5   47.5,6.6        96.0,53.3     99         493         531     142.8    65.5
5   145.0,3.5   47.5,6.6        84.1,54.1     111        484         514     90.9     42.4
6   145.0,3.5   47.5,6.6        113.7,59.0    87         514         551     104.0    49.8
7   145.0,3.5   47.5,6.6        76.4,55.0     120        490         524     169.3    78.0
8   145.0,3.5   47.5,6.6        99.8,51.7     93         498         536     158.1    74.1
9   145.0,3.5   47.5,6.6        135.0,71.4    78         446         478     167.6    71.4
10  145.0,3.5   47.5,6.6        78.7,55.5     118        488         523     196.9    95.6
11  145.0,3.5   47.5,6.6        79.7,55.2     117        487         520     136.9    64.3
12  0.0,59.6    1.3,59.3        22.8,28.5     54         54          61      94.9     42.9
13  0.0,59.6    1.3,59.3        26.3,28.0     58         59          66      98.1     48.0
14  5.2,30.6    6.7,30.6        6.7,109.5     80         162         422     82.6     40.6
15  0.0,52.4    2.0,40.6        1.7,8.2       46         48          48      131.4    52.7
16  145.0,3.5   47.5,6.6        81.0,55.2     116        484         517     166.4    75.9
17  146.3,52.2  89.4,47.7       119.0,49.3    30         175         455     112.0    49.0
18  146.3,52.2  89.4,47.7       121.9,47.6    29         174         455     95.5     42.2
19  146.3,52.2  89.4,47.7       118.4,66.5    42         172         483     125.0    54.1
20  146.3,52.2  89.4,47.7       121.6,46.6    30         174         456     107.0    46.3
21  146.3,52.2  89.4,47.7       123.4,47.6    28         172         455     94.8     41.8
22  0.0,59.6    1.3,59.3        25.5,28.5     57         57          66      84.4     44.6
23  146.3,52.2  89.4,47.7       110.4,64.9    49         161         482     93.8     41.5
24  146.3,52.2  89.4,47.7       112.3,65.2    47         165         483     110.6    48.3
25  0.0,59.6    1.3,59.3        25.1,27.4     57         56          62      95.9     46.8
==  ==========  ==============  ============  =========  ==========  ======  =======  =======

Reject bank read
----------------

The twelve paths from the reject bank share their first ten stages, from
``rd_out[8]`` through the tag compare to ``place3557`` (1,063.9 ps), and split
only in the last four to six gates. The worst one, in signoff's report::

     1   25.2448    0.0482    0.0563    0.3090 ^ u_filter_history.u_reject_bank1.u_macro_clock_buffer/Y (BUFx8_ASAP7_75t_L)
                    0.0365    0.0030    0.3119 ^ u_filter_history.u_reject_bank1.u_macro/clk (fakeram_256x64)
     1   23.4820    0.0171    0.2398    0.5517 v u_filter_history.u_reject_bank1.u_macro/rd_out[8] (fakeram_256x64)
     1   19.5962    0.1169    0.1008    0.6525 ^ _43488_/Y (XOR2x2_ASAP7_75t_SL)
     1   18.1076    0.1129    0.1054    0.7578 ^ _43490_/Y (AND4x2_ASAP7_75t_SL)
     1   27.1541    0.1611    0.0748    0.8919 ^ _43500_/Y (AND5x2_ASAP7_75t_SL)
                    0.0167    0.0004    1.1688 ^ u_perceptron.queue_count[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0686   slack (VIOLATED)

Three things add up to the miss:

- The macro is clocked 52.1 ps after the capture register (311.9 against
  259.8 ps). Its own clock buffer hangs below ``clkbuf_5_24_0_clk_core_regs``
  (252.7 ps) and drives the 25.2 fF clock pin over 2 um, which costs 56.3 ps.
  The registers of ``u_perceptron`` clock at 246 to 261 ps.
- The macro's clock to output is 239.8 ps, the typical view's 218 ps with the
  constraints' 1.10 late derate for typical-only models.
- The compare stands far from both of its operands. The read data bit runs
  128 um west to ``_43488_`` at (47.5, 6.6), beside the west band, while the
  other operand comes from ``u_filter_history.lookup_line[16]`` at (69.9, 48.6)
  through a buffer and a 130 um net. The compare's output then crosses to (87.2, 44.4), back to
  (47.5, 5.0) and east again to (136.0, 71.4). The path covers 486 um of pin
  to pin distance for 113 um from macro pin to endpoint, with 125.3 ps of wire,
  59.5 ps in two repair buffers, and slews of 113 to 161 ps at the outputs of
  three of the first four gates, which also slow those gates.

The compare was placed there by the legalizer. Global placement put it at
y = 2 to 10 um inside the south macro row, where the 3.1 um channels hold no
rows, and detailed placement then moved each cell to the nearest free site::

    trace: 3_4_place_resized: _43488_=(84.7,6.3) _43490_=(87.6,6.2) _43495_=(66.7,4.8) _43500_=(67.7,4.8)
    trace: 3_5_place_dp: _43488_=(47.2,6.5) _43490_=(87.2,44.3) _43495_=(46.9,5.1) _43500_=(47.4,5.1)
    trace: 58 of 35002 cells moved more than 20 um by detailed placement

Of those 58 cells, 41 are gates of this compare and the repair's wire
buffers beside them. They went up to 42 um north to the logic band's first row
(y = 44.3 um), west into the west band (x = 47 um) or east into the reserve
(x = 163 um). Keeping the placer out of the south row's channels, for example
with a placement blockage over them during global placement, should leave the
compare at the channel's mouth beside the macro pins. How much that gains was
not measured. The three nets that cross back and forth (77, 80 and 114 um) and
most of the 128 um read wire would go.

Macro clock
-----------

Clocking the reject bank earlier moves its read paths' setup and its input
paths' setup by the same amount in opposite directions. The macro's slack,
from the two sessions:

========================  ==================  ==================
Quantity (ps)             SS                  FF
========================  ==================  ==================
Clock arrival at clk      311.9               178.5
Setup out of the outputs  -68.6 (rd_out[8])   207.0 (rd_out[8])
Setup into the inputs     304.0 (wd_in[25])   540.1 (addr_in[4])
Hold into the inputs      66.4 (wd_in[13])    6.9 (wd_in[18])
Hold out of the outputs   296.6 (rd_out[55])  244.4 (rd_out[55])
========================  ==================  ==================

The macro needs its clock 68.6 ps earlier at SS. The limits are the setup of
its input paths at SS (304.0 ps, from ``u_table_clear.clear_write`` into
``wd_in[25]``) and the hold of its read paths at FF (244.4 ps, ``rd_out[55]``
into ``u_perceptron.staged_access_event[7]``). The hold into its inputs only
grows when the clock moves earlier, and the 6.9 ps at FF (write-buffer data
into ``wd_in[18]``) would limit a later clock instead. Its clock buffer's feed
can move up the branch that it hangs on:

===============================  ==========  ==========  =====================
Feed of the macro clock buffer   SS arrival  FF arrival  Gain at SS / FF
===============================  ==========  ==========  =====================
``clkbuf_5_24_0`` (as built)     252.7       143.0       0 / 0
``clkbuf_3_6_0``                 214.4       121.7       38.3 / 21.3
``clkbuf_1_1_0``                 176.9       98.4        75.8 / 44.6
``clkbuf_0_clk_core_regs``       137.2       74.9        115.5 / 68.1
===============================  ==========  ==========  =====================

Two levels up, the worst read path would end near +7 ps. Three levels up it
would end near +47 ps, with 188.5 ps of input setup left at SS and 176.3 ps
of read hold at FF, and the reconvergence credit of the paths whose capture
registers share more of that branch falls to the ``clkbuf_0_clk_core_regs``
value (15.1 ps, from up to 24.8 ps). These are estimates. They leave out the
longer input wire of the moved buffer and its load on the higher net, and the
macro's figures rest on the typical-only fakeram view at both corners.

The other macros have no miss. Pattern banks 0 and 1 read +2.8 and +3.5 ps
at SS on their read paths with only 14.2 and 17.1 ps of input setup, and the
signature table reads +5.9 ps with 76.6 ps.

Port and register paths
-----------------------

The other 13 endpoints (TNS -52.3 ps) do not involve a macro:

- ``pf_ready`` into ``u_issue_queue.head`` (4 endpoints, -9.6 to -0.2 ps).
  The input delay counts from ``u_issue_queue.entry_lines[718]``, clocked at
  309.4 ps behind its entry gate, while the head registers clock at 259.5 to
  267.8 ps, so 42 to 50 ps of the 290 ps budget go to skew. The path itself is
  short (54 to 58 um, 4 to 6 gates).
- ``u_access_in.a0_valid`` into ``u_filter_history.buffer_fields[1]`` (7
  endpoints, -4.9 to -0.3 ps). The valid register sits at (146.3, 52.2) and
  its output runs 125 um west before the logic turns east again. Its 281 ps
  of wire and buffers include an ``OR3x4`` into 26 loads (139.5 ps).
- ``u_issue_queue.head_moved`` into ``u_issue_queue.staged_line[15]``
  (-8.0 ps). The select fans out through an ``INVx3`` into 21 loads and an
  ``AO21x2`` at 193.8 ps slew, then runs 80 um north along the west band.
- ``acc_addr[34]`` into ``u_access_in.a0_addr[34]`` (-6.4 ps). No logic, but
  234.7 ps in three buffers: ``hold8685`` (``HB4xp67``, 130.1 ps), ``hold6732``
  (42.2 ps) and the input buffer (59.5 ps). The endpoint keeps 52.7 ps of hold
  at FF, so the hold buffering is larger than it needs to be.

Every one of these endpoints has at least 40.6 ps of hold at FF.

What was not checked
--------------------

Shift mode and the TT corner were not run, and no change was tried, so the
gains above are estimates. The fakeram models are typical only, so every
macro figure (clock to output, its 50 ps setup and hold) is an estimate at
both corners. The one-corner sessions load the kit's own sequential Liberty,
where signoff loads a copy with one ``when`` condition of the clock gates
removed. Both sessions read the SPEF once, before the constraints, where
signoff reads it again after them. Neither changed a figure above.

The place traces were read by two short scripts outside the repository
and are quoted here only as their output lines.
