Isere-SPP interface
===================

This is what the slice sees of Isere-SPP at its ports and registers. The
behaviour behind it is in *Isere-SPP design plan*. Times are in core cycles
unless a ctrl cycle is named.

Ports
-----

Every output comes straight from a register. Data inputs are registered at
their edge. The ready inputs and the AXI valids drive one level of hold or
advance logic beside their pins.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_core``
     - in
     - 1
     - 1.1 GHz core clock, the only clock input.
   * - ``clk_ctrl_en``
     - in
     - 1
     - High in alternate core cycles. Gates ``clk_core`` into ``ctrl``.
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous core reset, active low.
   * - ``rst_ctrl_n``
     - in
     - 1
     - Synchronous ctrl reset, active low, sampled at ctrl edges.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, and test enable of every clock gate. 0 in
       functional mode.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Low until the chains are stitched.

.. list-table:: West, core clock
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``acc_valid``
     - in
     - 1
     - A demand access from the tag pipeline, at most one every two cycles,
       with no back-pressure.
   * - ``acc_addr``
     - in
     - 40
     - Line address.
   * - ``acc_pc``
     - in
     - 16
     - PC hash of the load.
   * - ``acc_core``
     - in
     - 6
     - Requesting core.
   * - ``acc_hit``
     - in
     - 1
     - The access hit in the slice.
   * - ``acc_prefetched``
     - in
     - 1
     - With ``acc_hit``: the first demand hit of a line that a prefetch
       brought in.
   * - ``pf_valid``
     - out
     - 1
     - A prefetch is offered.
   * - ``pf_addr``
     - out
     - 40
     - Line address of the prefetch.
   * - ``pf_low``
     - out
     - 1
     - Low priority.
   * - ``pf_core``
     - out
     - 6
     - Core of the access whose walk produced the prefetch.
   * - ``pf_ready``
     - in
     - 1
     - The miss queue takes the prefetch at the edge where ``pf_valid`` and
       ``pf_ready`` are both 1.

.. list-table:: East, core clock
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``ev_valid``
     - in
     - 1
     - An eviction notice, at most one every two cycles sustained.
   * - ``ev_addr``
     - in
     - 40
     - Line address of the evicted line.
   * - ``ev_used``
     - in
     - 1
     - The line was read by a demand access while cached.

The south AXI4-Lite slave runs on ``ctrl``, with 12-bit addresses and 32-bit
data: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_awprot[2:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. The
protection inputs are not used.


Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``acc_``, ``pf_``
     - core
     - 590 ps in and out
   * - ``ev_``
     - core
     - 410 ps in
   * - ``s_axi_``
     - ctrl
     - 730 ps in and out
   * - ``clk_ctrl_en``, ``rst_core_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - core
     - 65% of the period in functional mode
   * - ``rst_ctrl_n``
     - ctrl
     - 65% of the period in functional mode
   * - every port
     - scan (10 ns)
     - 5 ns in scan shift

Budgets count from the mean clock arrival at the block's registers.


AXI4-Lite transfers
-------------------

The slave takes one write and one read at a time, and the two channels are
independent.

Write
    In the ctrl cycle after it sees ``awvalid`` and ``wvalid`` both high, with
    ``bvalid`` low, the slave raises ``awready`` and ``wready`` together. Address and data are therefore always taken at the same edge.
    The register is written at that edge, and ``bvalid`` rises with
    ``bresp``. ``bvalid`` stays high until the edge with ``bready`` high.

Read
    In the ctrl cycle after it sees ``arvalid``, with ``rvalid`` low, the
    slave raises ``arready``. At the handshake edge ``rdata`` and
    ``rresp`` are loaded and ``rvalid`` rises, until the edge with ``rready``
    high.

A valid, once raised, must stay high until its handshake, as AXI requires.
The address bits 1:0 are ignored.

.. list-table:: Responses
   :header-rows: 1

   * - Transfer
     - Response
   * - Write to a read-write register
     - OKAY. Bytes with their ``wstrb`` bit set are written; bits that the
       register does not have are ignored.
   * - Write to a read-only register, or to an address not in the map
     - SLVERR, nothing changes.
   * - Read of a register in the map
     - OKAY with its value; ``COUNTER_CLEAR`` reads 0. Bits that the
       register does not have read as 0.
   * - Read of an address not in the map
     - SLVERR with data 0.
   * - Write or read whose handshake falls on a ctrl edge with
       ``rst_ctrl_n`` low
     - SLVERR (read data 0), and nothing changes.


Registers
---------

.. list-table:: Configuration and status
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x7
     - bit 0 ``ENABLE``: walks run. bit 1 ``FILTER``: the perceptron
       decides; at 0 every candidate issues at normal priority. bit 2
       ``TRAIN``: training events are queued.
   * - 0x004
     - ``ISSUE_THRESH``
     - RW
     - 0x00
     - bits 7:0, signed. Sum at or above it: normal priority.
   * - 0x008
     - ``LOW_THRESH``
     - RW
     - 0xF0 (-16)
     - bits 7:0, signed. Sum at or above it and under ``ISSUE_THRESH``:
       low priority. Below it: reject.
   * - 0x00C
     - ``TRAIN_THRESH``
     - RW
     - 24
     - bits 6:0. A useful prefetch trains only if ``|sum|`` was below it.
   * - 0x010
     - ``LA_THRESH``
     - RW
     - 25
     - bits 6:0. Lowest path confidence (of 127) that keeps a walk going.
   * - 0x014
     - ``COUNTER_CLEAR``
     - W
     - 0
     - Writing 1 to bit 0 clears every counter.
   * - 0x018
     - ``STATUS``
     - RO
     - 
     - bit 0: the core side is in reset. bit 1: the post-reset clear has
       not finished. It is 1 from the second cycle in reset to F256, and
       keeps its previous value in the first.
   * - 0x01C
     - ``PARAMS``
     - RO
     - 
     - bits 7:0: ``QUEUE_DEPTH``.

The counters are read-only, 32 bits, and wrap.

.. list-table:: Counters
   :header-rows: 1
   :widths: 10 22 68

   * - Offset
     - Name
     - Counts
   * - 0x100
     - ``ACCESSES``
     - accepted accesses
   * - 0x104
     - ``OVERRUN_DROPS``
     - accesses in the cycle after an accepted one
   * - 0x108
     - ``CLEAR_DROPS``
     - accesses and eviction notices during the post-reset clear
   * - 0x10C
     - ``CANDIDATES``
     - candidates evaluated by the filter
   * - 0x110
     - ``ISSUED_NORMAL``
     - decisions at normal priority
   * - 0x114
     - ``ISSUED_LOW``
     - decisions at low priority
   * - 0x118
     - ``REJECTED``
     - rejected candidates
   * - 0x11C
     - ``DUPLICATES``
     - issued candidates dropped as already queued
   * - 0x120
     - ``QUEUE_FULL_DROPS``
     - issued candidates dropped for a full queue
   * - 0x124
     - ``PREFETCHES_SENT``
     - prefetches taken by the miss queue
   * - 0x128
     - ``PATTERN_DROPS``
     - pattern updates dropped for a full update queue
   * - 0x12C
     - ``HISTORY_DROPS``
     - prefetch and reject table writes dropped for a full buffer
   * - 0x130
     - ``USEFUL``
     - demand hits that found their line in the prefetch table
   * - 0x134
     - ``EVICTIONS``
     - unused eviction notices queued
   * - 0x138
     - ``EVICT_DROPS``
     - unused eviction notices dropped for a full queue
   * - 0x13C
     - ``TRAIN_EVENTS``
     - training events queued
   * - 0x140
     - ``TRAIN_DROPS``
     - training events dropped for a full queue

A counter changes at most four core cycles after its event, so read
counters after the traffic that they count has drained. A write of 1 to
``COUNTER_CLEAR`` at ctrl edge W sets every counter to 0 at core edges W+1
and W+2, so a read at the next ctrl edge returns 0. An event is lost when
its counter would change at one of those edges.


Requests that meet
------------------

Same page, back to back
    Accesses two cycles apart to one page see each other: the second reads
    the signature table after the first has written it. An access in the
    cycle after an accepted one is dropped (``OVERRUN_DROPS``).

Same signature
    Pattern updates of one signature merge in the update cache in order.
    A walk step reads the cache's copy when it holds that signature, so a
    step sees every update that reached the cache by its read edge.

Same weight word
    Training requests for one word merge in the table's write-back register,
    so none is lost. A candidate read at edge E sees every training change
    made at or before E. A training request and a candidate that want one
    word in one cycle share the read, and the candidate sees the value before
    that training. A training request never delays a candidate.

Lookup and write on one table
    A prefetch or reject table lookup read at edge E sees every decision
    written to that table at or before E, from the write buffer or the
    macro. A later decision for the same index replaces the buffered one.

Access and eviction lookups in one cycle
    The access lookup takes its bank first; the eviction waits in its queue.
    Their two training events enter the training queue in that order.

Duplicate line
    An issued candidate whose line is in the queue, the staged register or
    the output register is dropped (``DUPLICATES``), even when the output
    register is taken in that cycle. A line that has already been delivered
    can be issued again.

``pf_ready`` low with the queue full
    Nothing queued is lost. Further issued candidates are dropped and counted
    (``QUEUE_FULL_DROPS``), and their prefetch table entries are still
    written.

AXI read and write at once
    Both proceed. A read whose handshake falls on the edge that writes the
    same register returns the old value.

Unmapped addresses
    See the response table above.


Reset
-----

Core reset alone
    The core side takes ``rst_core_n`` through one register, so it enters and
    leaves reset one edge after the pin (*Isere-SPP design plan*, Clocks and
    resets). The core side is cleared at the edge that ends its first cycle
    in reset. From the second cycle, ``pf_valid`` is 0 and every counter
    reads 0. A prefetch offered in the first cycle is delivered if
    ``pf_ready`` is 1 at its end. In reset ``STATUS`` bit 0 is 1, and the
    AXI slave and the configuration work on. For 257 cycles after the reset
    ends (edges F0 to F256 of the plan) the macros are cleared, and accesses
    and eviction notices are dropped and counted in ``CLEAR_DROPS``.
    ``STATUS`` bit 1 is 1 from the second cycle in reset to F256. An access or notice in the first cycle after
    the reset ends is such a drop. The first access accepted is one in the
    cycle after the clear's last edge.

Ctrl reset alone
    At ctrl edges with ``rst_ctrl_n`` low every AXI ready is 0 and the
    configuration registers return to their defaults, which the core side
    uses at once. A transfer whose handshake falls on the first of those
    edges (the ready was raised before) is not performed and is answered
    with SLVERR. An owed response completes at the ctrl edge with its ready
    high, in a ctrl reset as at any other time. The AXI fabric keeps running
    through a ctrl-only reset, and must be reset together with the block
    when both resets are asserted. A transfer whose valid is high in
    the first ctrl cycle after the reset ends gets its ready in the next ctrl
    cycle and completes normally.

Both resets
    Everything above, and owed responses are dropped: ``bvalid`` and
    ``rvalid`` with their response and data are cleared at a ctrl edge that
    samples ``rst_ctrl_n`` low while ``rst_core_n`` is low at its pin or the
    core side is in reset. No order between the two resets is required.
