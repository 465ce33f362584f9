Isere-SPP design review
=======================

The plan was reviewed by reading it against the requirements and working
concrete cases through it: ordinary traffic, limits, errors and mode changes,
and the area, timing and power budgets. Each finding below was fixed in the
plan before the RTL was written, or the reason for no fix is given. The last
column names the bench run (``+test=NAME``) or the flow run that covers the
case; ``runs/`` keeps the flow records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``pf_ready``, ``s_axi_bready`` and ``s_axi_rready`` registered at the
       pin with no logic behind them. The output register must decide before
       the ready reaches any flop, so with ready held high an entry is taken
       twice, or one is lost when ready falls. The same gives a second B or R
       beat for one request.
     - High
     - Only data inputs are registered at the pin. Readies and AXI valids
       drive one level of hold or advance logic. The prefetch output has a
       staged register behind it.
     - ``backpressure`` and ``review``: random back-pressure on ``pf_ready``,
       B and R, each prefetch and response checked to arrive exactly once.
   * - R2
     - At one access every two cycles a walk step uses one pattern bank in
       every cycle. With the old, new and step-2 signatures in one bank, the
       update's read takes step 2's cycle and the access gets one evaluation.
     - High
     - Steps before all update traffic. Updates are posted to a FIFO with a
       merging cache that step reads see, and use free bank cycles. The bank
       is an XOR of index bits. Drops are counted.
     - ``workload`` prints ``evaluations_per_access`` and ``PATTERN_DROPS``;
       ``review`` runs three signatures in one bank.
   * - R3
     - A steady stream reads the same weight word in every cycle, so
       training that may only use the other bank never runs. Two trainings of
       one word two cycles apart both read the old word, and the second write
       undoes the first.
     - High
     - A write-back register per table that merges trainings of one word and
       forwards to candidates; training shares a candidate's read of the same
       word. See also S1 for the age limit.
     - ``review``: two trainings of one word in consecutive slots; a stream
       whose decisions change through training.
   * - R4
     - Access *k* + 3's lookup lands on the same edge as access *k*'s
       decision write, in the same prefetch-table macro for a unit stride.
       Eviction lookups have no cycle at all.
     - Medium
     - A write buffer per table with forwarding, drained in free cycles, and
       an eviction queue of four. One notice every two cycles is sustained;
       overflows are counted.
     - ``review``: a stride run that trains useful and unused prefetches,
       and an eviction burst that fills the queue.
   * - R5
     - The duplicate check covered only queue entries, so a line in the
       output register was inserted again and issued twice.
     - Medium
     - The compare covers the entries, the staged and the output register.
     - ``review``: a stride stream with ``pf_ready`` high, then low.
   * - R6
     - The queue in the northern half of a 40 um west band needs about
       2,800 um\ :sup:`2` at depth 96 against 2,340 um\ :sup:`2` of space.
     - High
     - The queue takes the full height of the band; the access registers
       stand as a column at the edge; the AXI slave moves east of the band.
     - ``make west-band`` on the placed database, in the run records: at
       depth 96 the 30 um band is 68% dense, and 46% of the queue's 1,737
       um\ :sup:`2` lies in it (``place-d96r``).
   * - R7
     - 175 by 117 um with 8,100 um\ :sup:`2` of macros and 6,500 um\ :sup:`2`
       of cells is 52.5% starting utilization, not 50%.
     - Medium
     - The floorplan script computes the outline from the synthesized area.
     - The project's floorplan check, in CI.
   * - R8
     - The grid was sized from the macros' mean density over the core. Over
       its own footprint a 256x32 draws 5.7 W/mm\ :sup:`2`, 2 to 3 times that,
       and logic power was left out.
     - Medium
     - Straps and vias over each macro sized from its own current plus the
       cell power; the drop is analysed on the placed database.
     - IR analysis of the placed database, then the sign-off ``ir`` check.
   * - R9
     - "At the pins after E12" allowed a 13-cycle latency.
     - Low
     - The first prefetch is loaded at E11 at the latest; the plan loads it
       at E10 and the miss queue samples it at E11.
     - ``latency``: fails above 12 cycles.
   * - R10
     - A south pin inside 90% of the base width can lie outside 90% of the
       strip's width, and south pins are frozen.
     - Medium
     - South pins stay west of 85% of the base width.
     - The project's pin-side check with the strip width, in CI.
   * - R11
     - Stitching the chains again in the strip changes the netlist that is
       frozen.
     - Medium
     - Chains are stitched once, in the base; the strip starts from that
       netlist.
     - The strip's ``frozen`` check at sign-off.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Candidates read a new word of one weight macro in every cycle, and a
       training request that has waited its limit takes the macro in a cycle
       whose candidate word is neither in the last-read register nor in the
       buffer. The candidate is then summed with a wrong weight or lost.
     - High
     - No age limit: a training request never takes a bank from a candidate
       (plan, Weight tables, rule 6). It waits, and a full training queue
       drops and counts events.
     - ``review``: candidates on other words of the request's bank in every
       cycle, checked against the model and ``TRAIN_DROPS``.
   * - S2
     - A core alternates between two offsets of one page. Each pattern entry
       has seen one delta, so the counter equals the count and the path
       confidence never falls. The walk produces the two lines without end
       and floods the miss queue once they leave the queue.
     - High
     - Path confidence falls by at least one at every step and the walk ends
       at zero whatever the threshold (plan, Lookahead, Walk).
     - ``review``: the two-offset loop, with the walk's end checked against
       the model.
   * - S3
     - An AXI write accepted on the edge at which ``rst_ctrl_n`` is first
       sampled low is dropped by the slave while the fabric saw it taken, so
       no response ever comes. Gating the readies with the reset cannot meet
       timing (1,182 + 730 ps against 1,818 ps).
     - Medium
     - Owed responses survive a ctrl-only reset; such a transfer is answered
       with SLVERR. They are cleared only with both resets. The fabric keeps
       running through a ctrl-only reset (interface, Reset).
     - ``reset_ctrl``: a write and a read on the first reset edge.

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Change and the case behind it
     - Severity
     - Decision
     - Covered by
   * - C1
     - Training read all five weights again and summed them to apply the
       threshold rule. That needs one read in each of the ten macros for one
       event, at the same time, against candidates that use a macro of every
       table in every cycle.
     - Medium
     - The under-threshold flag of the decision is stored with the prefetch
       table entry, and only the useful case needs it. The five tables then
       train independently.
     - ``saturation`` and ``review``, against the model.
   * - C2
     - Forwarding every queued pattern update to step reads puts a compare
       and a merge of several entries into the one-cycle lookahead loop.
     - Medium
     - Step reads see only the update cache, whose compare is registered, so
       one 2:1 select enters the loop. Updates still waiting in the FIFO are
       not seen until they reach the cache.
     - ``review`` (three signatures in one bank), against the model.

Known weaknesses
----------------

These were found by the bench and while writing the units, and are not fixed
yet. Each is counted by the block, so you can see it in the field. The
figures are from the ``workload`` run at commit 04fee75: 2,115 accesses and
4,899 candidates over 5,888 cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - #
     - Case
     - Effect
   * - W1
     - A walk that stays on one signature, such as the fixed point of a
       steady stride, reads the same pattern bank in every cycle at the
       highest rate, and so does a core that alternates between two offsets
       of one page (signatures 0xDB7, 0xDB9 and 0xDC8 on page 0x3333 share
       bank 1). A dirty update cache in that bank is then never written
       back, so the update FIFO's head waits and later updates are dropped.
     - ``PATTERN_DROPS`` 1,029 in the workload; a single +1 stream at the
       highest rate drops about 1,850 of 2,100 updates. Entries that are
       already trained keep predicting, so ``evaluations_per_access`` holds
       at 2.0 after a warm-up at half rate; from a cold start with mixed
       strides it reads 1.96 to 1.99. A step whose index is in the cache
       could skip its macro read and free the bank.
   * - W2
     - Under sustained traffic each weight table's write-back register stays
       dirty in a bank that candidates read in every cycle, and an event is
       dispatched only when all five tables are idle. Without an age limit
       (S1) a training request waits as long as the candidates keep the
       bank.
     - ``TRAIN_EVENTS`` 37 against ``TRAIN_DROPS`` 374: the filter barely
       trains at the highest rate. Per-table request queues would let the
       tables proceed apart.
   * - W3
     - The prefetch-table write buffer drains only its oldest entry, and
       only in a cycle without a lookup on that bank, while every issued
       candidate writes one entry.
     - ``HISTORY_DROPS`` 753 of 4,899 decisions (15%). Draining the oldest
       entry of each bank would double the drain rate.
