Isere-SPP design plan
=====================

Isere-SPP is the L3 prefetcher of one last-level cache slice. It watches the
slice's demand accesses, learns delta patterns per 4 KB page in a signature
table and a pattern table, walks the pattern table ahead of each access, and
passes every candidate line through a perceptron filter. Candidates that pass
enter an issue queue towards the slice's miss queue, at normal or low
priority. Demand hits on prefetched lines, demand misses on rejected lines and
evictions of unused prefetched lines train the filter.

The block is one flat partition in ASAP7, closed at 1.1 GHz, with 17 SRAM
macros. One instance serves each slice. This document is the specification:
what you need to reproduce the block's behaviour cycle by cycle is stated
once, here or in the interface description (*Isere-SPP interface*). The
reference model in ``model/`` follows this text.

.. contents::
   :local:
   :depth: 1


Terms and sizes
---------------

Lines are 64 B. A 40-bit line address ``A`` holds a 34-bit page number
``A[39:6]`` and a 6-bit page offset ``A[5:0]``. Bit ranges are written
``X[hi:lo]``, ``{a, b}`` is concatenation with ``a`` in the upper bits, ``^``
is bitwise XOR.

A *delta* is the difference of two page offsets, from -63 to +63. It is stored
as a 7-bit two's complement *delta code*. Code 0 never names a learnt delta and
marks an empty slot.

A *signature* is 12 bits. The signature that follows signature ``S`` after a
delta ``d`` is::

    next(S, d) = ((S << 3) ^ code(d)) & 0xFFF

where ``code(d)`` is the 7-bit code, zero-extended. A steady stream of one
delta reaches a fixed point after four accesses, for example ``0x249`` for
+1.

Edges are numbered from the core edge that captures an access in the west
input registers, called E0. Cycle *n* is the core cycle that ends at edge
E\ *n*. A register "loaded at E\ *n*" holds its new value during cycle
*n* + 1. A macro "read at E\ *n*" samples its address at E\ *n* and drives its
data during cycle *n* + 1, which is the read's *data cycle*.

.. list-table:: Main sizes
   :header-rows: 1

   * - Structure
     - Entries
     - Storage
   * - Signature table
     - 256
     - one fakeram7_256x34
   * - Pattern table
     - 512 signatures
     - two fakeram_256x64 banks
   * - Weight tables
     - 5 tables of 3,072 five-bit weights
     - two fakeram7_256x32 each, ten in all
   * - Prefetch table, reject table
     - 512 each
     - two fakeram_256x64 each, four in all
   * - Issue queue
     - ``QUEUE_DEPTH`` (96, the range is 40 to 96)
     - registers
   * - Pattern update queue, training queue, eviction queue
     - 4 each
     - registers
   * - Prefetch and reject write buffers
     - 4 each
     - registers


Pipeline
--------

The table gives the work of one access at the highest rate, one access every
two cycles, with the issue queue empty. Each following section states its
part exactly.

.. list-table:: Pipeline by edge
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Work
   * - E0
     - Access captured in the west input registers.
   * - E1
     - Signature table read. Prefetch or reject table lookup read for the
       training flags.
   * - E2
     - Tag compare, delta and new signature from the read data. Signature
       table write. Pattern update posted. Pattern table read of step 1.
       Training event from the lookup posted.
   * - E3
     - Best delta of step 1 by the stored pointer, candidate 1 address.
       Pattern table read of step 2.
   * - E4
     - Path confidence of candidate 1. Candidate registered with its
       features.
   * - E5
     - Five feature hashes. Weight read in the five tables (one macro of
       each).
   * - E6
     - Column select, partial sum of the signature, PC and offset weights
       (stage 1 of the split sum).
   * - E7
     - Confidence and PC-with-delta weights added, compared with the two
       thresholds: normal, low or reject. Decision registered.
   * - E8
     - Decision registered again beside the west band. Prefetch or reject
       table write posted.
   * - E9
     - Duplicate compare against every queue entry and both output
       registers, then insert (into the staged register when the queue is
       empty).
   * - E10
     - Output register loaded, ``pf_valid`` at the pins.

The miss queue samples the first prefetch at E11, so the latency from an
access at the pins to its first prefetch is 11 cycles against the
specification's 12. Candidate *k* of a walk follows candidate 1 by *k* - 1
cycles.

The split of the sum into a registered partial sum of three tables and a
final addition of two follows the two stages, Stage 1 and Stage 0, of the
Compact Perceptron Branch Predictor (*Effective Separation of Miss-Predicted
Branch Instructions Using Perceptron Branch Predictor*, section 2.1).


Access input
------------

``acc_valid`` is captured with its fields at every edge. An access is
*accepted* at E0 when ``acc_valid`` is 1 in cycle 0, the core side is out of
reset and not clearing, and no access was accepted at the edge before. An
access in the cycle after an accepted one is dropped and counted in
``OVERRUN_DROPS``. An access during the post-reset clear is dropped and
counted in ``CLEAR_DROPS``. An access while the core side is in reset is
ignored and not counted. Every accepted access is counted in ``ACCESSES``.


Signature table
---------------

One 256x34 macro, single port. Entry layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 15:1
     - tag, page number bits ``P[22:8]``
   * - 21:16
     - last offset
   * - 33:22
     - signature

Here ``P = A[39:6]``. The row is ``P[7:0] ^ P[15:8]``. The macro is read at
E1 and written at E2 for every accepted access, so two accesses two cycles
apart see each other's writes.

In cycle 2 the read entry gives one of three cases.

Miss (entry invalid or tag different)
    The entry becomes ``{valid, tag, offset, signature 0}``. No pattern
    update. The walk starts from signature 0.

Hit with delta 0 (same offset as the last one)
    The entry is written unchanged. No pattern update. The walk starts from
    the stored signature.

Hit with delta *d* not 0
    The pattern update ``(S_old, d)`` is posted. The entry becomes
    ``{valid, tag, offset, next(S_old, d)}``, and the walk starts from
    ``next(S_old, d)``.

Pattern table entries of signature 0 therefore learn the first delta seen in
each page, so the first access to a new page can already predict.


Pattern table
-------------

Entries and banks
~~~~~~~~~~~~~~~~~

A signature ``S`` maps to a 9-bit index ``I = S[8:0] ^ {6'b0, S[11:9]}``. The
index is stored in bank ``b(I) = I[0] ^ I[4] ^ I[8]`` at row ``I[8:1]``. The
mapping is one to one, and the XOR spreads neighbouring signatures over both
banks. Entry layout (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0, 17:11, 28:22, 39:33
     - delta codes of slots 0 to 3
   * - 10:7, 21:18, 32:29, 43:40
     - 4-bit counters of slots 0 to 3
   * - 47:44
     - 4-bit signature count
   * - 49:48
     - best-delta pointer
   * - 63:50
     - zero

An entry whose count is 0 is untrained. An all-zero entry is the cleared
state.

Update rule
~~~~~~~~~~~

An update ``(I, d)`` changes entry ``E`` to ``apply(E, d)``:

1. If a slot holds code ``code(d)``, its counter increases by 1. Otherwise the
   slot with the lowest counter (the lowest slot number among equals) takes
   ``code(d)`` with counter 1.
2. The count increases by 1.
3. If the count is now 16, the count becomes 8 and every counter is halved
   (shifted right by one). The increment of step 1 is done before the
   halving, with a 5-bit counter.
4. The pointer names the slot with the highest counter, the lowest slot
   number among equals.

Every counter stays at or below the count.

Port arbitration
~~~~~~~~~~~~~~~~

Each bank has one port and serves one read or one write per cycle. Users,
highest priority first:

1. The table clear (only while clearing).
2. Step reads of the lookahead, one bank per cycle.
3. The pattern update unit.

Pattern update unit
~~~~~~~~~~~~~~~~~~~

The unit has a FIFO of four updates ``(I, d)`` and a cache register
``{valid, dirty, index, data}`` holding one entry. An update is posted at E2;
with four updates waiting at the start of cycle 2 it is dropped and counted in
``PATTERN_DROPS``.

In each cycle, with its state at the start of the cycle, the unit does the
first of these that applies, with effect at the edge that ends the cycle:

1. A read issued at the previous edge returns: the cache becomes
   ``{1, 1, I, apply(read data, d)}`` for the FIFO head ``(I, d)``, and the
   head is removed.
2. The cache is dirty and no step read uses its bank in this cycle: the cache
   data is written to its row, and the cache becomes clean.
3. The FIFO head has the cache's index: the cache data becomes
   ``apply(data, d)``, the cache is dirty, and the head is removed.
4. The cache is clean or invalid, the FIFO is not empty and no step read
   uses the head's bank in this cycle: the head's row is read.

A steady stream posts updates of one signature, which merge in the cache (3),
so it needs a pattern read only when the signature first appears. Its step
reads hold that signature's bank in every cycle, though, so the merged entry
is written back only when the walk leaves the bank, and an update of another
signature waits behind it (*Isere-SPP design review*, W1).

Step reads see the cache: in a step read's data cycle, if the cache is valid
and holds the index that was read, the step uses the cache data, else the
macro data. A step therefore sees every update that reached the cache at or
before its read edge, and no later one.


Lookahead
---------

Every accepted access starts a walk at its E2 while ``CTRL.ENABLE`` is 1. The
walk of the previous access ends at that edge. A walk takes one step per
cycle, so at the highest rate an access gets steps at E2 and E3.

Walk
~~~~

With ``S_1`` the start signature, ``o_0`` the access offset and ``c_0 = 127``,
step *k* = 1, 2, ... reads entry ``E_k`` of ``S_k`` at edge E(1 + *k*) and
does, in order:

1. If ``count(E_k) = 0`` the walk ends.
2. ``d_k`` is the delta of the slot that the pointer names, and ``n_k`` its
   counter. ``o_k = o_(k-1) + d_k``. If ``o_k`` is outside 0 to 63 the walk
   ends (the page boundary).
3. ``q_k = floor(16 * n_k / count(E_k))``, from 0 to 16, and the path
   confidence is ``c_k = max(0, floor(c_(k-1) * q_k / 16) - 1)``.
4. If ``c_k = 0`` or ``c_k < LA_THRESH`` the walk ends.
5. Candidate *k* is the line ``{P, o_k}`` with features signature ``S_k``,
   the access's PC hash, offset ``o_k``, confidence ``c_k`` and delta
   ``d_k``, and the access's core ID.
6. ``S_(k+1) = next(S_k, d_k)``.

Confidence drops by at least 1 at every step, so a walk in a loop of lines
(offsets 10, 11, 10, 11, ...) ends after at most 126 steps with any
threshold.

A walk also ends when the next access's step 1 takes the port, when
the core side enters reset, and when ``CTRL.ENABLE`` is 0. In the last two
cases no further step is read, but steps already read finish and can still
give candidates, as the previous walk's steps do when a new access starts.
The signature table and the pattern updates work whatever ``CTRL.ENABLE``
says.

Timing
~~~~~~

Step *k* + 1 is read at the edge that ends the data cycle of step *k*, from
``S_(k+1)``, before the confidence of step *k* is known, whatever step *k*
gives. Its data is discarded when candidate *k* ends the walk. Step *k* + 2 is
read only if candidate *k* did not end the walk, so a walk makes exactly one
read past its end, and the update unit can use that bank in the next cycle. The loop from read data to the next read
address is one cycle: the pointer's slot, the shift and XOR of the signature,
the index fold and the bank select. Confidence is computed in the next cycle,
from registered counters.


Perceptron filter
-----------------

Features and hashes
~~~~~~~~~~~~~~~~~~~

Each of the five tables maps a 12-bit hash ``h`` of its feature to a weight:

.. list-table::
   :header-rows: 1

   * - Table
     - Hash ``h``
   * - signature
     - ``S``
   * - PC
     - ``pc[11:0] ^ {8'b0, pc[15:12]}``
   * - offset
     - ``{o, o}``
   * - confidence
     - ``{c[6:0], c[6:2]}``
   * - PC with delta
     - ``pc[11:0] ^ {pc[15:12], 8'b0} ^ {5'b0, code(d)}``

The weight's word is ``w = h[8:0]``, held in bank ``w[0]`` at row ``w[8:1]``.
Its column is ``h[11:9]`` for values 0 to 5 and ``h[11:9] - 6`` for 6 and 7.
Word layout: weight *j* (0 to 5) in bits ``[5j+4:5j]``, two's complement from
-16 to +15; bits 31:30 are zero. 512 words of six weights give the 3,072
weights of a table.

Sum and decision
~~~~~~~~~~~~~~~~

The sum is the sum of the five weights, from -80 to +75. With
``CTRL.FILTER`` at 1 the decision is:

- *normal* when ``sum >= ISSUE_THRESH``,
- *low* when ``LOW_THRESH <= sum < ISSUE_THRESH``,
- *reject* otherwise.

The thresholds are signed 8-bit values. With ``CTRL.FILTER`` at 0 every
candidate is *normal*; candidates still read their weights, and the flag
still comes from the sum. ``CTRL.FILTER``, ``ISSUE_THRESH``, ``LOW_THRESH``
and ``TRAIN_THRESH`` are taken in cycle 7, ``CTRL.TRAIN`` in the cycle that posts an event, and
``LA_THRESH`` in the cycle that computes the confidence. The *under-threshold flag* of a decision is
``|sum| < TRAIN_THRESH``. ``CANDIDATES`` counts every decision,
``ISSUED_NORMAL``, ``ISSUED_LOW`` and ``REJECTED`` count each kind.

Normal and low candidates go to the issue queue and to the prefetch table,
rejected ones to the reject table. The table write is posted at E8 whatever
the issue queue does with the line.

Weight tables
~~~~~~~~~~~~~

Each table has a candidate read port, a write-back register
``{valid, dirty, word, data}`` and a training request register. The five
tables work alike and independently.

A candidate's word is read from its bank at E5. In its data cycle the
candidate takes the write-back register's data when it holds the same word,
and the macro data otherwise. A candidate read at edge E therefore sees every
training change made at or before E. A candidate always reads its macro.

A training request ``(w, j, step)`` with step +1 or -1 is handled in the
first cycles where one of these applies (state at the start of the cycle,
effect at its end):

1. The write-back register is valid (clean or dirty) and holds word ``w``: weight *j* of its data moves by
   ``step``, saturating at -16 and +15, and the register is dirty. The request
   is done.
2. The write-back register is valid and dirty with another word: wait.
3. A read for the request was issued at the previous edge: the write-back
   register becomes ``{1, 1, w, data}`` with weight *j* of the read data
   moved by ``step``. The request is done.
4. A candidate reads word ``w`` in this cycle: the request shares that read
   (3 follows in the next cycle).
5. No candidate reads the bank of ``w`` in this cycle: the request reads
   ``w``.
6. Otherwise wait. A training request never takes a bank from a candidate.

In every cycle where the write-back register is dirty, no candidate reads its
bank and rule 1 does not apply, its data is written to its row and it
becomes clean.

Two requests for one word merge in the register (rule 1), so neither change is
lost. A steady stream reads the same words in every cycle; its training
requests share those reads (rule 4) or find the word in the register. A
request for another word in a bank that candidates use in every cycle waits
until the walk moves on, and the training queue then fills and drops events.

Training
~~~~~~~~

Training events come from the prefetch and reject tables:

.. list-table::
   :header-rows: 1

   * - Source
     - Case
     - Step
   * - Demand hit with ``acc_prefetched``, prefetch table hit
     - useful prefetch, trained only with the under-threshold flag set
     - +1
   * - Demand miss, reject table hit
     - wrongly rejected
     - +1
   * - Eviction notice with ``ev_used`` 0, prefetch table hit
     - wrongly issued
     - -1

A useful prefetch was a right decision, so it trains only when its sum was
under the training threshold at the decision (the flag stored with the
entry). The two others were wrong decisions and always train. This is the
perceptron's training rule, in which the weights move only after a wrong
prediction or while ``|sum|`` is under the training threshold (*Effective
Separation of Miss-Predicted Branch Instructions Using Perceptron Branch
Predictor*, sections 2.1 and 3), with the sum taken at the decision rather than read again, so the five tables never have to be read
together for training. A hit changes no table entry, so a line can train again
on a later hit. ``USEFUL`` counts every prefetch table hit of a demand
access, trained or not.

An event carries the entry's signature, PC hash, confidence and delta, the
offset of the looked-up line, and the step. Events enter a training FIFO of
four entries while ``CTRL.TRAIN`` is 1, and are counted in
``TRAIN_EVENTS``. An access event and an eviction event of one cycle enter in
that order. The room for them is four less the entries at the start of the
cycle, and the access event takes room first, so a dispatch in the same cycle
makes no room. An event without room is dropped and counted in
``TRAIN_DROPS``. With ``CTRL.TRAIN`` at 0 events are neither queued nor
counted, and events already queued still train.

When no table has a request at the start of a cycle and the FIFO is not
empty, the head is removed at the end of that cycle and its five requests are
loaded, one per table, from the hashes of its features. A table's request
ends when it is done; the next event is dispatched once all five are done.


Prefetch and reject tables
--------------------------

Each table has 512 entries in two 256x64 banks. A line ``A`` has index
``A[8:0]``, bank ``A[0]``, row ``A[8:1]`` and tag ``A[27:9]``. Entry layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 19:1
     - tag
   * - 31:20
     - signature
   * - 47:32
     - PC hash
   * - 54:48
     - confidence
   * - 61:55
     - delta code
   * - 62
     - low priority (prefetch table; 0 in the reject table)
   * - 63
     - under-threshold flag

The page offset of the candidate is ``A[5:0]``, part of the index.

Lookups
~~~~~~~

An accepted access at E0 is looked up at E1: in the prefetch table when
``acc_hit`` and ``acc_prefetched`` are both 1, in the reject table when
``acc_hit`` is 0, and in neither otherwise. An eviction notice with ``ev_used``
0 is looked up in the prefetch table from the eviction queue. A lookup hits
when the entry that it finds is valid and its tag matches.

Write buffers
~~~~~~~~~~~~~

Each table has a write buffer of four entries ``(index, data)`` in age order.
A decision's write enters its table's buffer at E8: it replaces the whole
entry of a buffer entry with the same index, which keeps its place in age
order, else it is appended, else (four entries at
the start of the cycle) it is dropped and counted in ``HISTORY_DROPS``.

In a lookup's data cycle the buffer entry with the looked-up index, if any,
gives the entry instead of the macro. A lookup read at edge E therefore sees
every write posted at or before E.

Port arbitration
~~~~~~~~~~~~~~~~

Per bank and cycle, highest priority first:

1. The table clear (only while clearing).
2. The access lookup.
3. The eviction lookup (prefetch table only): the eviction queue's head,
   removed at the read edge.
4. The drain: the oldest buffer entry is written when its bank is free and no
   write posted in this cycle has its index. It leaves the buffer at that
   edge.

Eviction queue
~~~~~~~~~~~~~~

``ev_valid`` is captured with its fields at every edge in the east input
registers. At the next edge a notice with ``ev_used`` 0 enters the eviction
queue (four entries) and is counted in ``EVICTIONS``, or is dropped and
counted in ``EVICT_DROPS`` when four notices wait at the start of that cycle.
Notices with ``ev_used`` 1 need no action. Notices captured while clearing
are counted in ``CLEAR_DROPS``, and those during reset are ignored. The block
sustains one notice every two cycles.


Issue queue
-----------

The queue holds ``QUEUE_DEPTH`` prefetches ``{addr, low, core}`` in order,
with a staged register and the output register behind it. The output
register drives ``pf_valid``, ``pf_addr``, ``pf_low`` and ``pf_core``.

A decision of *normal* or *low* is registered beside the west band at E8. In
cycle 9:

1. It is a *duplicate* when its line equals the line of a valid queue entry,
   of the staged register or of the output register. The output register
   counts even when ``pf_ready`` takes it in that cycle. Duplicates are
   dropped and counted in ``DUPLICATES``.
2. Otherwise, with ``QUEUE_DEPTH`` entries at the start of the cycle, it is
   dropped and counted in ``QUEUE_FULL_DROPS``.
3. Otherwise it is inserted at E9: into the staged register when the queue is
   empty and the staged register is free at E9, else at the queue's tail.

The output advances at an edge when ``pf_valid`` is 0 or ``pf_ready`` is 1 in
that cycle: the output register takes the staged register. The staged
register is free when it is empty or the output advances; it then takes the
queue's head, or the inserted line when the queue is empty, or becomes empty.
A prefetch is delivered at each edge with ``pf_valid`` and ``pf_ready`` both 1
and counted in ``PREFETCHES_SENT``.

``pf_ready`` reaches only the load enables of the output register, the staged
register and the head pointer, one level of logic beside the pins, because a
ready that only reached a register could not finish a handshake without a
duplicate or a loss.


Control
-------

The AXI4-Lite slave, the configuration registers and the counter read-out
run on the ``ctrl`` clock. The register map and the transfer rules are in
*Isere-SPP interface*. Configuration registers are read by the core logic
directly, as single-cycle synchronous paths. Counters count on the core
clock, wrap at 2\ :sup:`32`, and are cleared by a core reset and by a write of
1 to ``COUNTER_CLEAR``.


Clocks and resets
-----------------

``clk_core`` is the only clock input. The slice's clock controller asserts
``clk_ctrl_en`` in alternate core cycles. The block gates ``clk_core`` with
``clk_ctrl_en`` in the clock-gate wrapper to form ``ctrl``, whose rising
edges are the core edges that end a cycle with ``clk_ctrl_en`` at 1. In the
SDC ``ctrl`` is a generated clock on the gate's output with edges 1, 2 and 5
of ``core`` (1,818 ps). The AXI fabric runs on the same enable, so it sees
the same phase. Crossings between ``core`` and ``ctrl`` are single-cycle
synchronous paths timed by STA, with no exception.

The issue queue's entries are clocked through one gate each, enabled when the
entry is written. Every gate is the kit's ICG cell behind ``spp_clock_gate``
with its test enable on ``scan_en``, so that shift reaches every register.

Each domain has a synchronous active-low reset. Every register has a
synchronous reset or none, since no ASAP7 scan flop has an asynchronous one.

Core reset
~~~~~~~~~~

``rst_core_n`` is registered once beside its pin, and that register is the
reset of every core-side register, because the pin's budget leaves about
290 ps, too little to reach several thousand registers. The core side
therefore follows the pin one edge late: it is *in reset* in each cycle after
an edge that sampled ``rst_core_n`` low.

The core side (the pipelines, the queues, the buffers, the walk and the
counters) is cleared at the edge that ends its first cycle in reset. From the
second cycle, ``pf_valid`` is 0 and every counter reads 0. A prefetch offered
in the first cycle is delivered if ``pf_ready`` is 1 at its end. Call F0 the first edge at which the core side
is out of reset, which is the second edge that samples ``rst_core_n`` high.
The table clear writes zero to rows 0 to 255 of all 17 macros in parallel at
edges F1 to F256, so the macro enables come from a register. Accesses and
eviction notices at F0 to F256 are dropped and counted in ``CLEAR_DROPS``,
and those at earlier edges are ignored. An access in the cycle that ends at
F257 is accepted. The ctrl side is not affected; configuration registers keep their
values.

Ctrl reset
~~~~~~~~~~

While ``rst_ctrl_n`` is low at ctrl edges the configuration registers return
to their defaults and every AXI ready is 0. The core side keeps running with
the default configuration. Responses that the slave owes survive a ctrl-only
reset (see *Isere-SPP interface*, Reset).


Floorplan
---------

Outline
~~~~~~~

The starting utilization is the standard-cell area of the scan netlist over
the core area outside the macros. The floorplan script computes the core from
the synthesized scan netlist's cell area ``A_c`` and the macro area
``A_m``::

    core area = A_m + A_c / 0.50
    height    = sqrt(core area / 1.5)
    width     = 1.5 * height

rounded up to the placement grid, with the west edge the short one. With the
plan's estimate of 6,500 um\ :sup:`2` of cells and 8,100 um\ :sup:`2` of
macros this gives 178 by 119 um. The figures of each run are in ``runs/``.

The strip revision keeps that height and narrows the core to 55%::

    width = (A_m + A_c / 0.55) / height

Both revisions read ``A_c`` and ``A_m`` from the base's scan netlist, so the
frozen netlist's 5,683 um\ :sup:`2` of cells and 8,100 um\ :sup:`2` of
macros give a 170.9 by 113.9 um core for the base and a 161.8 by 113.9 um
core for the strip.

Planned size
~~~~~~~~~~~~

The design is planned at about 35,000 placed cells with ``QUEUE_DEPTH`` at 96,
the deepest accepted depth: the synthesized scan netlist placed 35,005 cells
(5,683 um\ :sup:`2`) in release-67a4c07. The requirements' figure of about
50,000 cells was an estimate made before synthesis; the depth that comes
nearest it is the deepest one, and nothing is added to close the remaining
gap and nothing is cut. The clock tree, its hold repair and the ECO bring the
count to about 39,000.

Macros
~~~~~~

The macros are 42 um tall with every pin on one 42 um side (M4). They stand
upright in two rows, one along the north edge and one along the south edge,
with a horizontal logic band between them for the west to east traffic. Each
macro's pin side faces the channel that holds its logic.

The two facing macros of a pair share one channel. Its width is first set
from the pins that open into it, half a vertical track of M3, M5 and M7
together for each pin, since nets can leave on M5 to M7 over the macros,
which block only M1 to M4. The rows then take what the west band leaves:
each channel shrinks towards a floor of 3.1 um by the same fraction, which
leaves 3 um once the macros are moved onto the tracks (below). With the
47.8 um band the north row's channels are 3.1 to 5.7 um and the south
row's 3.1 um. A channel under 5 um keeps no cells, because its rows are
dropped with the 1 um halos. The logic of such a pair sits at the mouth of
its channel in the logic band, and its pins are reached over the macros.
Each macro is then moved by less than one track so that its pins, 24 nm
squares, are centred on an M4 and an M5 track. Off the tracks, the detailed
router found no way into them.

- The west band, 47.8 um wide and the full height, holds the access input
  registers as a column at the southern half of the west edge and the issue
  queue over the whole height, with its compare, select and output registers
  beside the ``pf_`` pins on the northern half. At depth 96 the queue's
  registers and gates alone take about 1,770 um\ :sup:`2`, and 78% of them
  place inside the band. With a 30 um band half of the queue spread into the
  logic band, and its buses overflowed that band's horizontal tracks.
- The signature table and the two pattern banks sit next to the west band.
  The banks face each other across one channel, and the lookahead loop sits
  at its mouth.
- The ten weight macros sit in the middle as five facing pairs, three in the
  north row and two in the south row. The five-way sum sits in the logic band
  at their centre.
- The prefetch and reject banks sit east, near the eviction registers and the
  training queue. No macro stands in the eastern 6% of the width, which the
  strip revision gives up; cells there are placed again in the strip.
- The AXI slave and the register file are held east of the macro rows
  during global placement and then released, so that they leave the west
  band to the queue. Placed freely, they sat near their pins in the
  south-west of the west band, the queue spilled into the west mouth of
  the logic band, and the detailed route stalled there. Their ports then
  have about 130 um to their registers, which the placement's repair
  buffers. The strip revision has no such area, and holds them in the
  east end of the logic band instead (see Strip revision).

Pins
~~~~

``acc_`` pins are on the southern half of the west edge and ``pf_`` pins on
the northern half. ``ev_`` pins are on the east edge. Every other pin is on
the south edge, west of 85% of the base width, which is 90% of the strip
revision's width, since south pins are frozen when the east edge moves.
``clk_core`` enters the south edge near its middle, in the south macro
row's channel nearest it (95.4 um of the 173.0 um die). The north edge carries
no signal pin. Signals use M2 to M7.


Scan
----

Every flop is replaced by the SDFH scan flop of the same drive and flavor
once synthesis is done, with SE on ``scan_en``. The flop has only a QN
output, so each stage of a chain inverts the shifted data. After global
placement the flops are split into eight chains by location, ``scan_in[i]``
to ``scan_out[i]``:

- The flops are sorted by x and cut into eight strips of equal count. The
  strips are given to the chains in the x order of their ``scan_in`` pins.
- Inside a strip the chain climbs the western half from south to north and
  returns down the eastern half, so that it starts and ends near the south
  edge where the scan pins are.
- The ``ctrl`` registers of a strip open its chain as one block. A lockup
  latch (DLLx1, transparent while its clock is low) clocked by the last of
  them hands the chain over to the core registers. The issue queue's entry
  gates are leaf gates of the core tree, so no lockup is needed at them.
- A new buffer drives each ``scan_out`` from the chain's last flop, in place
  of the tie cell that held the port low.

The chains are within one flop of each other in length. The flow writes the
chain order and the stitched netlist beside its results, so that the strip
revision starts from the same chains. Shift mode holds ``scan_en`` at 1,
which also opens every clock gate, and runs ``clk_core`` at 100 MHz.


Clock tree
----------

``clk_core`` enters near the middle of the south edge. The flow's tree builder
builds the ``core`` tree and a tree behind each clock gate: the ``ctrl`` gate
and the issue queue's 96 entry gates. The trees use LVT buffers of drive 4 to
12, are estimated with M5's resistance and are routed on M4 to M7.

The project's own steps after the tree builder set the latencies:

- The macros' clock pins are taken off before the tree is built. Each macro
  then gets a buffer of its own beside its clock pin, fed from the net above
  the leaf of its nearest register, so that its pin load stays off their
  leaves.
- Leaf nets whose sinks see over 40 ps of slew in the tree's estimate at SS
  are split: a copy of the leaf buffer, fed from the same net, drives the half
  of the sinks farther from it, and a lone sink's driver moves half-way
  towards it. The placer lays the issue queue out by bit, so one entry gate's
  leaves reached up to 105 um of half-perimeter, and signoff read up to
  95.4 ps of clock-pin slew at TT there (limit 60 ps, run release-67a4c07). No
  clock gate is cloned. The limit comes from the same run: on its entry
  leaves the routed slew at SS was up to 1.6 times the tree's estimate, and
  the slew at SS at least 1.06 times that at TT, so 40 ps here stays under
  60 ps at TT.
- Each gated branch is brought to the mean latency of the ungated registers
  at the slow corner, within 15 ps. The tree builder pads a gate's input with
  a chain of delay buffers, which came out about 220 ps too long for the
  ``ctrl`` gate, so buffers come off that chain where a branch is late and go
  in ahead of the gate where it is early.

  The ``ctrl`` branch is measured in the tree's session with both corners
  loaded, where its generated clock takes its source latency from one corner
  for both: the tree read it 21 ps late where one-corner sessions read 97 ps
  at SS and 62 ps at FF (run closure-67587c7). Measured with the generated
  clock set aside, the balance brought it to 27 ps at SS and 24 ps at FF,
  but the gate, which stays by the register file, then clocked too early
  for its own enable: ``clk_ctrl_en`` keeps 35% of the period after its
  input delay, the gate needs 81 ps of setup, and the check missed by 33 ps
  at SS. Until the gate sits beside ``clk_ctrl_en`` (a move before the tree
  did not hold through it), the branch is left late, and the ECO repairs the
  shift-mode hold that this costs on the AXI inputs.
- A macro's read data leaves through a long clock to output (240 ps at SS
  with the typical-only model's derate), while most macros' address and write paths
  have over 100 ps to spare (the reject table's second bank 304 ps at SS). Each macro's clock buffer is therefore fed from
  a net one to three levels higher in its branch, as many levels as split the
  difference between its read paths' and its input paths' setup slack, as
  long as its read paths keep their hold margin at FF. In release-67a4c07 the
  reject table's second bank was clocked 52 ps after the registers that its
  reads feed, and 12 of the 25 setup misses started there.
- The tree builder gives the root nets of every tree a non-default rule of
  double width and spacing. The placer lays the issue queue out by bit, so
  the registers of one entry spread over up to 37 by 58 um of the west band,
  and the 96 entry trees overlap there. Their 192 root nets keep only the
  default rule: with the double rule they took part in a fifth of the band's
  violations after the first detailed pass (run route-ndr). The ``core`` and
  ``ctrl`` trees keep it.

The tree is built on the placement after its setup repair. The port budgets
count from the mean clock arrival at the registers, so the
constraints are read again once the tree is built, and setup and hold are
repaired from there. The registers at the ports are leaves of the same
balanced tree, and the flow reports their spread around the mean at each
corner.

Setup is repaired after the tree with a margin of 40 ps, since the route
costs the repaired paths slack that the tree's estimate does not show. On
the closure run's placement (run closure-67587c7) each endpoint's slack at
SS was compared between the tree's estimate, with one corner loaded, and
signoff on the flow's route. Over the 390 endpoints within 60 ps at the
tree the route took a median 16.2 ps, 36.4 ps at the 90th percentile, 51.3
ps at the 99th and 81.7 ps at most, so a tree repaired to 20 ps left 17
endpoints short by up to 40.6 ps. At 40 ps about one critical endpoint in
ten can still end short, by less than about 40 ps, and the ECO repairs those
on the route's own extraction. The ECO repairs with 30 ps
(``ECO_SETUP_MARGIN``), since it reads the extraction of every net that it
does not change but routes every net again: in run release-22ca9d3 its
route moved the worst endpoints repaired to 20 ps by up to 21 ps at SS,
and an endpoint repaired to 5 ps of hold by 5.7 ps at FF, so its hold
margin is 10 ps (``ECO_HOLD_MARGIN``) and its slew margin 10%
(``ECO_SLEW_MARGIN``), on capacitance too. The fast session sees no
slow-corner setup, and a delay it adds costs two to three times as much at
SS: in run release-72c58c0 its last round put two HB4xp67 cells (132 and
84 ps at SS) on a path into a weight bank's address that the slow session
had left at +18.5 ps, and signoff read -113 ps there. So the fast session
repairs with buffers only, first to 5 ps everywhere
(``ECO_GUARD_HOLD_MARGIN``, the margin of release-22ca9d3, whose hold
buffers broke no setup), then to 10 ps with the nets of every path that the
slow session left within 60 ps of setup held (``ECO_GUARD_SLACK``). Replayed
on that run's second round without its route, this left +11.5 ps of setup at
SS where the delay cells had left -216 ps. ``repair_design`` uses no delay
cells: in the same run it drove a 115 um net from an HB1xp67, 0.66 ns of
slew at SS.

A register whose setup the tree's repair leaves under the 40 ps margin is
then clocked later, where it has the room: its clock pin moves behind an
LVT buffer of its own (drive 4), fed from its leaf net, if the paths that it
launches keep the margin plus the step (30 ps at SS) and its hold at D the
hold margin plus the step, and, for a register on a port path, if its clock
arrival stays within 25 ps after the mean at every corner (signoff's window
is 5% of the period, 45.45 ps, and the route moved those arrivals by up to
16 ps from the tree's estimate in release-22ca9d3). A step is taken back
unless it raised the register's setup and kept those margins. The repair
does not run again after the step: on the tree of 72c58c0 a second run
found only a scan input of the ``ctrl`` group under its margin and swapped
five buffers at the root of the clock tree to SLVT for it, which moved
both clocks' mean arrival by 10 ps. ``pf_ready`` is the reason: it arrives 590 ps
into the cycle, and its paths into the issue queue's head pointer take six
levels; ``head[7]`` ended 16.5 ps above 0 after the tree's repair, every
cell on its path SLVT, and missed by 1.0 ps in signoff after two ECO rounds
in release-22ca9d3. On that tree the step took it to +39.7 ps (launched
paths from 191.8 to 165.9 ps, hold from 47.6 to 38.7 ps). The staged-line
registers on the same input already sit 22 to 28 ps after the mean and stay
where they are.

Signal nets
are repaired with a 20% margin on the slew limit after the tree: the net
from ``scan_in[7]`` to the first register of its chain, 115 um east, passed
in the estimate and read 0.342 ns after routing (limit 0.32 ns).

Hold is repaired after the tree with a margin of 5 ps over the constraints'
8 ps hold uncertainty. Most endpoints near the margin are scan inputs of
neighbouring flops in the west band, where every buffer adds to the densest
rows, and a 10 ps margin doubled the buffers there. What extraction shows
after routing is left to the ECO stage.


Routing
-------

Signals are routed on M2 to M7, the clock on M4 to M7. The global route
keeps 30% of M2's tracks and 40% of M3's for the detailed router, since
these layers carry the cells' pin access, and 10% of M4 and M5 and 5% of M6
and M7. With the platform's 25% on every layer, the global route overflowed
at the west mouth of the logic band, through which the queue's wires reach
the logic, and with 20% on M2 and M3 the detailed route left 37,588
violations after its first pass (run release-90b3110), while the guides
filled 80 to 95% of M2 and M3 in the west band. With the reserve above, the
detailed route of that design still stalled at the same mouth, where the
issue queue had spilled out of the full west band (run route-8e535b7), so
the register file is now held out of the west band during global placement
(see Macros).

With the register file out, the mouth cleared, but the band's own wiring
now fills M2 to M5 inside it. Its cells take 62 to 80% of its rows after the
tree, and after two passes the detailed route left 7,679 of its 8,882
violations inside the band, 1,228 of them on the roots of the entry clock
gates, which the tree builder gives double width and spacing (run
release-1731c6d). That route did not converge, so the number
of its passes is a make variable (``ROUTE_ITERATIONS``, 64 unless given),
and the first pass to GDS ended it after one pass (run release-8d926b4).

The design as a whole is dense in its rows: after the tree the cells take
65% of the row area (macros, halos and channels have no rows), 72% in the
west band, 67% in the logic band and 26% in the eastern reserve. So the
queue cannot simply be spread into the logic band. Taking the non-default
rule off the entry gates' roots (see Clock tree) cut the first pass's
violations from 27,881 to 19,466 on the tree database of release-8d926b4,
40% fewer inside the band and as many outside it, and on the global route
of release-45f8dde the detailed route then came down to 6 violations after
five passes, in about an hour at 12 threads (run route-ndr). Run to the
router's own end in a whole ``make signoff``, it reached no violation after
its seventh pass, in 1 h 13 min at 14 threads, and the ECO's route again
reached none (run release-67a4c07).

The flow's sessions load the slow and the fast corner together, and in
them the timer mixes the corners on the ``ctrl`` clock's source path
(``clk_core`` through the core tree to the ctrl gate): paths from core
registers and core-timed inputs into ctrl registers show hold misses at
the fast corner that signoff, which loads one corner at a time, does not
find (run release-0b159c6), and at the slow corner a hold path into ctrl
registers takes fast delays for its launch reference and slow ones for
its capture (run release-45f8dde). The flow's SDC
(``constraints/flow.sdc``) counts every ctrl-timed minimum from the ctrl
mean, and the one false miss that setup bounds, ``scan_in[7]`` into its
chain's first register, stays unrepaired in the flow's figures. The flow's
SDC also adds what shift mode asks of the AXI inputs' hold, though with
the ctrl lead that the tree's placement parasitics give, and times the
scan inputs of the flops at the core period, as signoff's func mode does.
The way out taken is to leave the final repair to sessions that load one
corner each (see the ECO below), rather than a flow SDC without the
generated clock.

Timing is not repaired after the global route, because each repeater
inserted there has the global router route its nets again, which took
longer than the rest of the flow. The routed database is extracted and
repaired by a timing ECO (``make eco``, ``flow/scripts/eco_corner.tcl``) in
rounds. A round is one session at the slow corner and one at the fast
corner, each with only its own corner loaded, as signoff times the design,
and each on the extraction of the design before it. The slow session splits
clock nets whose sinks see over 55 ps of slew there, then repairs slew and
capacitance, setup with its 30 ps margin and without removing buffers (the
tool's buffer removal crashed on the routed database), then clocks later
the registers that the repair left under that margin (below), and repairs
hold. The fast session splits signal nets whose loads read over the slew
limit of 320 ps on the extraction (``ECO_SIGNAL_SLEW``,
``flow/scripts/split_signal_nets.tcl``): a copy of the net's buffer drives
the half of its sinks farther from it, as the clock split does. In run
release-b61e713 the second round's route left a repair buffer's net into
36 D pins of the issue queue's entry lines at up to 0.3232 ns at FF, and
``repair_design`` at FF, which a third round's fast session ran on that
route's extraction, reported the net and changed no cell. The fast session
then repairs hold. In both, the flow's SDC sets the AXI inputs'
shift-mode minimum as shift mode does, 0 from a register near the core
mean, so that the timer credits only the clock path that launch reference
and capture share: counted from the ctrl mean it read -33 ps where signoff
read -65.3 ps (run eco-corner). A session that finds its corner met passes
the design on, and a round in which neither session changes anything ends
the ECO, as does the last round (``ECO_ROUNDS``: three in the base, none
in the strip).

The slow session's setup repair stops where sizing and buffering give no
more (RSZ-0062). In run release-bd7f178 it stopped at +4.1 ps by its own
count on ``pf_ready`` into ``head[3]``, whose capture clock came 47.3 ps
before the clock of the input delay's reference register; the route took
the rest, and signoff read -4.0 ps. So after the repair the slow session
steps registers later by the tree stage's rules (above: an LVT buffer of
drive 4 for each leaf net, launched paths with the margin plus 30 ps,
hold at D with the hold margin plus 30 ps), with the ECO's margins
(``ECO_LATE_CLOCK``, ``flow/scripts/eco_late_registers.tcl``). A port
register may end up to 35 ps after the mean (``ECO_LATE_PORT_LIMIT``),
since the session reads the arrivals from the route's extraction, where
the tree's 25 ps allowed for the route's move; on release-bd7f178's tree,
read at SS alone, ``head[0]`` to ``head[7]`` sat 0.4 to 1.4 ps after the
mean, so that the tree's limit kept them where they were. Its new nets have no extraction
in that session, so the step is not taken back there: the session's hold
repair and the fast session, which estimates the new clock nets from the
placement, repair what it costs at D and at the scan input, and the next
round or signoff reads it routed. In run release-b61e713 the first
round's slow session stepped ``head[0]`` to ``head[7]`` (setup 3.8 to
18.4 ps by its own count, launched paths at least 112 ps), the second
round's repair then stopped at +29.8 ps, with those registers 20.7 ps after
the mean, and signoff read +18.4 ps at SS after the third round.

Only the cells that a session changed are legalized, with the others held in
place, and the global route is updated for the nets on them. The slow
session leaves the detailed route to the fast one, which then takes up
every net and routes from the guides, once for both sessions. Three ways
of routing only part of the design were tried (run eco-corner and
closure-67587c7): the changed nets with those of the cells touching them,
which stopped on a pin without an access point (DRT-1231); the same with a
retry around each such pin, which met a new pin each time; and the changed
nets with every net whose low wires cover a changed cell, which met no such
pin in its first pass but cost as much as a whole route, and in
closure-67587c7 stopped in its third pass and, started again in the same
session, ended with 2,356 violations. ``ECO_ROUTE=changed`` keeps that last
way for further trials.

Power grid
----------

Rails are on M1 and M2. Straps on M5 and M6 cover the core and the macros,
whose M4 supply pins join M5. M7 carries a sparse strap, and M8 and M9 carry
only power, with the block's supply pins on M9.

The static drop limit is 2.5% per rail at the workload's power. The macros
draw 3 mW for each 256x64 and 2 mW for each smaller macro, 40 mW in all. Over
its own footprint a 256x32 draws 2 mW on 8.4 by 42 um, about 5.7
W/mm\ :sup:`2`, or 2.9 mA per rail at 0.7 V, against about 2 W/mm\ :sup:`2`
for the macros' mean over the core. The straps and vias over each macro are
therefore sized from that macro's own current, and the core grid from the
workload's standard-cell power on top. The drop is analysed on the placed
database before routing, and again at sign-off. Note that signoff's power
analysis takes the macros' power from their Liberty views instead, and read
92.7 of the 107.4 mW in the macros (run release-67a4c07), so its drop figure
covers more macro current than the 40 mW that the grid was sized for.


Strip revision
--------------

After base sign-off the east edge moves west until the starting utilization
reads 55%, about 5% of the width. The RTL, the synthesized netlist, the SDC
and every west and south pin are frozen. East pins keep their order and
layer and move with the edge. Placement, macros and the clock tree are
redone, and repair only resizes and buffers. The scan chains are stitched
once, in the base, and the strip starts from that stitched netlist. Both
revisions ship, and each signs off at its own utilization.

You build the strip from the base's results with ``make place
VARIANT=strip`` (``STRIP_BASE`` names another base results folder). It
copies the base's synthesized netlist, scan netlist, stitched netlist, chain
order and floorplan, and then runs the same floorplan, placement and tree
scripts as the base with these differences:

- The outline is 161.8 by 113.9 um (see Outline), and the macro rows run to
  the east edge of the core, since no east reserve is kept. The rows gain
  about 1.2 um over the base's, which widens their channels a little.
- Every west and south pin is copied from the base's floorplan, shape, layer
  and place, ``clk_core`` included. The ``ev_`` pins keep their height and
  layer and move west with the edge, by 9.072 um.
- The netlist arrives stitched, with the base's port buffers and its tie
  cells laid one per load, so the scan swap, the stitching, the port
  buffering and the tie repair are not run again.
- Repair skips pin swap, gate cloning and buffer removal in every stage
  (``flow/config.mk`` lists the settings). Global placement removes every
  buffer before it starts when it is timing driven, which took out all
  3,095 buffers of the stitched netlist, the scan-port buffers among them,
  so the strip marks their nets dont-touch for that step. Marked buffers
  would stop the placer's own repair, which cannot buffer in front of them.
- The register file (645 cells, 235 um\ :sup:`2`) is held in the east end
  of the logic band during global placement, in a region as tall as the
  band and wide enough for its cells at the placement density (about
  14 um). The band's west mouth is where the detailed route stalled and
  the west band is the queue's, and the east end lies nearest the training
  and eviction logic whose events its counters count. The AXI wires then
  cross the die, as in the base.


RTL freeze
----------

The RTL was frozen at commit 909b60f, which the first pass to GDS was built
from. From then on an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason. Coverage runs in CI from the
freeze on. Since the freeze ``rtl/`` has changed once, at 39e8c5d, whose
commit names the failing bench test.
