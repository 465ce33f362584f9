place-d64: first placement at QUEUE_DEPTH 64
============================================

The first full-size synthesis and placement, at the planned queue depth of
64, on the sources that were committed as 8bc06e2 (``make place``, eight
threads).

Synthesis gave 29,233 cells, 12,148 um\ :sup:`2` with the macros. After the
scan swap the floorplan script computed a core of 170.8 by 113.9 um from
5,672 um\ :sup:`2` of cells and 8,100 um\ :sup:`2` of macros, a starting
utilization of 49.93%. Global placement moved 31,942 cells.

Setup at the slow corner after detailed placement::

    tns max -13952.58
    wns max -75.35
    Startpoint: rst_core_n (input port clocked by core)
    Endpoint: u_filter_history.buffer_valid[3]$_SDFF_PN0_
       591.00  591.00 v input external delay
       ...     930.09   data arrival time
                -75.35   slack (VIOLATED)

Diagnosis
---------

The 60 worst endpoints all started at ``rst_core_n``. Its 591 ps of input
delay leave about 290 ps, and the synchronous reset reaches several thousand
registers through four buffer levels. Without those paths the worst
register-to-register slack was -66 ps (pattern update cache, after the
macro read), then the issue queue's staged register (-59 ps) and its drop
counter flag (-65 ps).

Decisions
---------

- ``rst_core_n`` is registered once beside its pin and that register resets
  the core side (commit a168ae4). The plan and the interface description
  define the reset sequence from that register; the model follows.
- The cell count sets ``QUEUE_DEPTH``. 29,233 synthesized cells and about
  32,000 placed ones at depth 64 lie well under the specification's estimate
  of 50,000, and the queue adds about 4,900 mapped cells from 64 to 96
  entries, so 96, the top of the accepted range, comes nearest (commit
  87ca2ba).

Not checked in this run: hold, clock tree, routing, DRC.
