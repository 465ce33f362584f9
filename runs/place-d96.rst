place-d96: depth 96 with the registered core reset
=================================================

The design at ``QUEUE_DEPTH`` 96 with ``rst_core_n`` registered, commit
a168ae4, placed as variant ``trial96`` (``make place VARIANT=trial96
NUM_CORES=6``).

Synthesis gave 34,261 cells. The floorplan script computed a core of 170.6 by
113.7 um for a starting utilization of 50.05%, with 5,322 endcaps and 469
taps.

Setup at the slow corner after detailed placement::

    tns max -534.20
    wns max -59.89
    Startpoint: u_issue_queue.head[6]$_SDFFE_PN0P_
    Endpoint: u_issue_queue.staged_line[8]$_DFFE_PP_
      98.29   98.29 v u_issue_queue.head[6]$_SDFFE_PN0P_/QN (SDFHx2_ASAP7_75t_R)
      31.95  169.91 v _37911_/Y (AND3x1_ASAP7_75t_R)
      ... three BUFx6f levels of fanout ...
      57.48  310.83 ^ _38174_/Y (NAND2x2_ASAP7_75t_R)
      ... AND5, AND4 chain of the 96-way select ...
             -59.89   slack (VIOLATED)

Diagnosis
---------

The reset paths are gone. 30 of the 40 worst endpoints are the issue queue's
staged register, whose head-entry select decodes the 7-bit head pointer and
buffers each decoded line to 47 data bits before the 96-way AND-OR tree. The
duplicate flag (-25 ps) and the drop flag (-14 ps) follow; the pattern cache
path of ``place-d64`` is now at -4 ps.

Decision
--------

The head is also kept as a one-hot register, which removes the decoder and
one buffer level from the select (commit with the one-hot head). The bench
checks with an assertion that the two forms agree.

Not checked in this run: hold, clock tree, routing, DRC.
