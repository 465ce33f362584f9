Isere-SPP integration notes
===========================

Isere-SPP is the prefetcher of one last-level cache slice, one flat ASAP7
block with 17 fakeram macros, built for 1.1 GHz on ``clk_core``. It takes
demand accesses from the tag pipeline on its west edge and offers prefetches
to the miss queue on the same edge, takes eviction notices from the
data-array controller on its east edge, and is configured over an AXI4-Lite
slave on its south edge. Every output comes straight from a register. The
behaviour at the ports is in *Isere-SPP interface*, the design in
*Isere-SPP design plan*.

The block ships in two outlines, the base and the strip. They share the
netlist, the constraints and every west and south pin, and differ in the
east edge. The base is signed off on the current RTL in run
release-b61e713 (both revisions from one clean checkout; the base after
three ECO rounds). The strip, which takes no ECO round, misses setup, hold
and slew on its flow route and passes every other check of signoff (see
Status).

Figures come from release-b61e713: the base after its ECO (variant
``base-eco``) and the strip's flow route (variant ``strip-eco``), unless
another run is named. Port slacks come from ``make port-slacks`` on that
run's signoff output: OpenSTA on signoff's database and extraction under
``func.sdc``, one corner a session, as signoff times them.


Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Base
     - Strip
   * - Die
     - 173.178 by 116.100 um (20,106 um\ :sup:`2`)
     - 164.052 by 116.100 um (19,046 um\ :sup:`2`)
   * - Core
     - 171.018 by 113.940 um (19,486 um\ :sup:`2`)
     - 161.892 by 113.940 um (18,446 um\ :sup:`2`)
   * - Core to die edge
     - 1.08 um on every side (four rows)
     - 1.08 um on every side
   * - Starting utilization
     - 50.03%
     - 55.06%
   * - Short edge
     - west and east
     - west and east
   * - Placed cells
     - 40,079 (6,435 um\ :sup:`2`) after the ECO
     - 38,985 (6,342 um\ :sup:`2`) on the flow route

All coordinates in this document and in the pin and macro files count
from the lower-left corner of the die.

The width of the strip follows from the rule that its starting
utilization reads 55% at the height of the base. The outline script reads
5,696.3 um\ :sup:`2` of cells in the frozen scan netlist and 8,099.7
um\ :sup:`2` in the 17 macros, and snaps the width to whole sites: 2,998
sites of 0.054 um, 161.892 um, where the starting utilization reads 55.06%.

The east edge therefore moves 9.126 um west (5.3% of the core width). The
base keeps its macros out of the eastern 6% of its core (10.26 um); the
strip has no such reserve, and its macros are placed again by the same
script (see Macros).


Pins
----

Signal pins sit on the west, south and east edges. The north edge carries
none. Bus bits run from bit 0 up. Along the west and east edges the order
counts from the south, along the south edge from the west. The pins are
24 nm by 84 nm shapes at the die edge.

.. list-table:: Pins of the base
   :header-rows: 1
   :widths: 9 45 8 8 30

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Span (um)
   * - West
     - ``acc_valid``, ``acc_hit``, ``acc_prefetched``, ``acc_core``,
       ``acc_pc``, ``acc_addr``
     - 65
     - M4
     - y 2.508 to 56.604 (southern half)
   * - West
     - ``pf_ready``, ``pf_valid``, ``pf_low``, ``pf_core``, ``pf_addr``
     - 49
     - M4
     - y 59.628 to 113.436 (northern half)
   * - South
     - ``rst_core_n``, ``rst_ctrl_n``, ``clk_ctrl_en``, ``scan_en``,
       ``scan_in``, ``scan_out``, then the AXI ports: ``awaddr``,
       ``awprot``, ``awready``, ``awvalid``, ``wdata``, ``wready``,
       ``wstrb``, ``wvalid``, ``bready``, ``bresp``, ``bvalid``,
       ``araddr``, ``arprot``, ``arready``, ``arvalid``, ``rdata``,
       ``rready``, ``rresp``, ``rvalid`` (each ``s_axi_``)
     - 132
     - M5
     - x 2.268 to 47.724 (under the west band)
   * - South
     - ``clk_core``
     - 1
     - M5
     - x 95.436
   * - East
     - ``ev_valid``, ``ev_used``, ``ev_addr``
     - 42
     - M4
     - y 44.460 to 71.676 (between the macro rows)
   * - North
     - none
     - 0
     -
     -

All south pins lie west of x = 95.4 um, which is 55% of the die width of
the base and 58% of that of the strip. The flow holds
``clk_core``, the easternmost, west of 85% of the die width of the base
(147.2 um), which is within the western 90% of the strip (147.6 um).
Signals are routed on M2 to M7 only. Note that the abstract marks
``clk_core`` as ``USE SIGNAL``, so you may have to declare it a clock at
the top.

The two outlines differ only as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Strip
   * - East edge
     - x = 173.178 um
     - x = 164.052 um
   * - ``ev_valid``, ``ev_used``, ``ev_addr``
     - 42 pins on M4 at x = 173.178 um, y 44.460 to 71.676 um
     - the same 42 pins, order and layer, moved with the east edge to x = 164.052 um (signoff ``frozen``: 0 changes to the pin order, 42 east pin shapes excepted)
   * - West and south pins
     - as above
     - the same shapes, layers and coordinates (signoff's ``frozen`` check
       against the signed base)
   * - Netlist, scan chains, constraints
     - as built
     - the base's stitched netlist and chains, and the same ``func.sdc`` and
       ``shift.sdc`` (``frozen``: no change to ports, logic or pins)
   * - Placement, macros, clock tree
     - as built
     - placed and built again by the same scripts, repair by resizing and
       buffering only
   * - M9 supply straps
     - 16 of each net
     - 15 of each net, at the same pitch from the west

The pin files of both, as release-b61e713 wrote them, are in ``doc/handoff/``.


Macros
------

Both revisions place the 17 macros in two rows, along the south and north
core edges, upright, pins facing the logic band between the rows. The
placement of each, as ``make views`` wrote it in release-b61e713, is in
``doc/handoff/base/isere_spp_macros.csv`` and
``doc/handoff/strip/isere_spp_macros.csv`` (instance, master, orientation,
lower-left corner). In the base the easternmost macro ends at x = 161.824 um,
west of its 6% reserve; in the strip it ends at x = 162.928 um, 0.044 um
inside the core's east edge.


Clocks
------

``clk_core`` is the only clock input. The ``ctrl`` clock is made inside the
block. The kit's clock gate in ``u_ctrl_clock_gate`` passes ``clk_core``
in the cycles where ``clk_ctrl_en`` is 1. The slice's clock controller
asserts ``clk_ctrl_en`` in alternate core cycles, so ``ctrl`` runs at half
rate, and its rising edges are the core edges that end a cycle with
``clk_ctrl_en`` at 1. Your AXI fabric must run on the same enable, so that
it sees the same phase. Crossings between ``core`` and ``ctrl`` are
single-cycle synchronous paths with no exception (*Isere-SPP design plan*,
Clocks and resets).

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - Clock
     - Mode
     - Source
     - Period
   * - ``core``
     - func
     - ``clk_core``
     - 909 ps (1.1 GHz)
   * - ``ctrl``
     - func
     - ``u_ctrl_clock_gate.u_icg/GCLK``, generated from ``clk_core`` with
       edges 1, 2 and 5
     - 1,818 ps, high for 454.5 ps
   * - ``scan``
     - shift
     - ``clk_core``
     - 10,000 ps (100 MHz)

The port budgets count from the mean clock arrival at the registers of
their clock. The constraints place that reference on the register whose
clock arrives nearest the mean. At the top you therefore balance
``clk_core`` at the pin of the block as a sink with the core mean below, and the
clock of your AXI fabric against the ctrl mean. Any difference between
your launch or capture clock and these means comes out of the port
budgets.

.. list-table:: Mean clock arrival from the ``clk_core`` pin (signoff ``clocks``)
   :header-rows: 1
   :widths: 18 12 12 12 46

   * - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Port registers farthest from the mean at SS, TT and FF, against
       the window of 5% of the period that signoff allows
   * - ``core``, base
     - 318.4
     - 230.8
     - 182.7
     - 22.4, 22.8 and 24.3 ps over 219 registers (window 45.45 ps)
   * - ``ctrl``, base
     - 402.8
     - 293.8
     - 233.1
     - 2.8, 2.7 and 2.7 ps over 101 registers (window 90.9 ps)
   * - ``core``, strip
     - 313.3
     - 226.6
     - 178.8
     - 37.5, 34.6 and 33.5 ps over 219 registers (window 45.45 ps)
   * - ``ctrl``, strip
     - 396.6
     - 289.2
     - 229.1
     - 1.6, 1.4 and 1.5 ps over 101 registers (window 90.9 ps)

In the base the ctrl registers are clocked 84.5 ps after the core mean at
SS, 63.1 ps at TT and 50.4 ps at FF, since their branch passes the clock
gate; in the strip 83.3, 62.6 and 50.3 ps. The skew over all clock pins was
166.8 ps in the base and 134.8 ps in the strip, and the worst clock-pin slew
at TT 47.5 ps (base) and 54.8 ps (strip), against 60 ps. The pin
``clk_core`` presents 14.4 fF at SS in the timing model of either.


Resets
------

Both resets are synchronous and active low, and the registers have a
synchronous reset or none. The block contains no reset synchronizer, since
no clock is asynchronous. You must drive ``rst_core_n`` from the core domain
and ``rst_ctrl_n`` from the ctrl phase, within the budgets under Port
budgets.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_core_n``
     - Registered once beside its pin, so the core side enters reset one
       edge after the pin. The core side is cleared at the edge that ends
       its first cycle in reset. From the second cycle, ``pf_valid`` is 0
       and every counter reads 0. A prefetch offered in the first cycle is
       delivered if ``pf_ready`` is 1 at its end. Accesses and eviction
       notices are ignored and not counted, ``STATUS`` bit 0 is 1, and bit 1
       is 1 from the second cycle. The AXI slave and the configuration work
       on.
     - F0 is the second edge that samples the pin high. The macros are
       cleared at F1 to F256, ``STATUS`` bit 1 stays 1 to F256, and
       accesses and notices up to F256 are dropped and counted in
       ``CLEAR_DROPS``. An
       access in the cycle that ends at F257 is accepted.
   * - ``rst_ctrl_n``
     - Sampled at ctrl edges. Every AXI ready is 0 and the configuration
       registers return to their defaults, which the core side uses at
       once. An owed response completes at the ctrl edge with its ready
       high, as at any other time.
     - A transfer whose valid is high in the first ctrl cycle after the
       release gets its ready in the next ctrl cycle.
   * - Both
     - As above, and owed responses are dropped at a ctrl edge that samples
       ``rst_ctrl_n`` low while ``rst_core_n`` is low at its pin or the core
       side is in reset.
     - As above.

No order between the two is required. At power-up, assert both together,
so that owed responses are dropped, and reset your AXI fabric with them.
The fabric keeps running through a ctrl-only reset. The full rules are in
*Isere-SPP interface*, Reset.


Scan
----

The flops are SDFH scan flops, stitched after global placement into eight
chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` at 1 selects
shift and also opens every clock gate, including the ctrl gate, so the ctrl
registers shift on every ``clk_core`` edge and ``clk_ctrl_en`` has no effect
in shift. Shift runs ``clk_core`` at 10 ns. SDFH has only a QN output, so
each flop inverts the shifted data, and a chain of odd length delivers its
input inverted at ``scan_out``. The lockup latch (DLLx1, transparent while
its clock is low) hands chain 7 from its 101 ctrl registers to the core
registers, and it does not invert.

.. list-table:: Chains (``make check-final`` and ``make scan-sim`` on each final netlist)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - ``scan_out`` inverted
   * - 0, 1, 3, 4, 6
     - 945 each
     - 0
     - yes
   * - 2, 5
     - 946 each
     - 0
     - no
   * - 7
     - 946 (101 ctrl, then core)
     - 1
     - no

The chains hold 7,563 flops. A full load takes 946 shift cycles. The strip
starts from the base's stitched netlist, so it has the same chains in the
same order, and ``make scan-sim`` shifts them on both final netlists. The
chain order is written to ``scan_chains.json`` in the flow's results folder
(``build/flow/results/asap7/isere_spp/base-eco/``, and ``strip-eco/``).


Port budgets
------------

The budgets below are the time outside the block, from the constraints of
each mode and the sign-off limits, which agree. "Inside" is what is left of
the period for the block, before 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 42 8 9 11 10 10

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
     - Inside (ps)
   * - ``acc_valid``, ``acc_addr``, ``acc_pc``, ``acc_core``, ``acc_hit``,
       ``acc_prefetched``, ``pf_ready``
     - in
     - core
     - 590
     - 0
     - 319
   * - ``pf_valid``, ``pf_addr``, ``pf_low``, ``pf_core``
     - out
     - core
     - 590
     - 0
     - 319
   * - ``ev_valid``, ``ev_addr``, ``ev_used``
     - in
     - core
     - 410
     - 0
     - 499
   * - ``s_axi_`` inputs (``awvalid``, ``awaddr``, ``awprot``, ``wvalid``,
       ``wdata``, ``wstrb``, ``bready``, ``arvalid``, ``araddr``,
       ``arprot``, ``rready``)
     - in
     - ctrl
     - 730
     - 0
     - 1,088
   * - ``s_axi_`` outputs (``awready``, ``wready``, ``bvalid``,
       ``bresp``, ``arready``, ``rvalid``, ``rdata``, ``rresp``)
     - out
     - ctrl
     - 730
     - 0
     - 1,088
   * - ``clk_ctrl_en``, ``rst_core_n``, ``scan_en``, ``scan_in``
     - in
     - core
     - 591
     - 0
     - 318
   * - ``scan_out``
     - out
     - core
     - 591
     - 0
     - 318
   * - ``rst_ctrl_n``
     - in
     - ctrl
     - 1,182
     - 0
     - 636
   * - every port, shift mode
     - both
     - scan
     - 5,000
     - 0
     - 5,000

The inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and the
outputs to drive 10 fF, in both modes. The uncertainty is 30 ps for setup and
8 ps for hold. On-chip variation is a 5% derate on cells and wires, and 10%
on the fakeram macros, whose views are typical only. Functional mode holds
``scan_en`` at 0.

The tightest slack of each group, in functional mode, setup at SS and hold
at FF (``make port-slacks``, release-b61e713). In the base every group meets
its budget; the strip's flow route, with no ECO, misses on the west inputs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup, base (ps)
     - Hold, base (ps)
     - Setup, strip (ps)
     - Hold, strip (ps)
   * - west inputs
     - 18.4 (``pf_ready``)
     - 13.2 (``acc_addr[32]``)
     - -29.4 (``acc_addr[37]``)
     - 3.8 (``pf_ready``)
   * - west outputs
     - 75.6 (``pf_addr[0]``)
     - 57.6 (``pf_core[5]``)
     - 62.1 (``pf_addr[0]``)
     - 65.5 (``pf_core[5]``)
   * - east inputs
     - 151.4 (``ev_addr[27]``)
     - 36.3 (``ev_valid``)
     - 101.5 (``ev_addr[25]``)
     - 36.1 (``ev_valid``)
   * - ``s_axi_`` inputs
     - 253.5
     - 89.4
     - 438.6
     - 41.5
   * - ``s_axi_`` outputs
     - 532.2
     - 143.5
     - 460.8
     - 169.4
   * - ``clk_ctrl_en``, ``rst_core_n``, ``scan_in``
     - 39.5 (``rst_core_n``)
     - 19.5 (``scan_in[1]``)
     - 41.4 (``scan_in[6]``)
     - 10.0 (``scan_in[0]``)
   * - ``scan_out``
     - 76.1
     - 46.6
     - 39.5
     - 57.5
   * - ``rst_ctrl_n``
     - 27.2
     - 108.5
     - 46.7
     - 105.8

The minimum of 0 matters most on the west inputs and on ``scan_in``, whose
hold slack at FF is the smallest: your launch must not change them before the mean core
arrival in the block. Shift mode meets hold on every path in the base
(signoff ``slack``).


Power
-----

The supply pins are on M9 only, as full-height vertical straps that your
grid connects to. M8 and M9 carry nothing but power, and no signal is
routed above M7.

.. list-table:: Supply pins of the base abstract
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - First strap (x)
     - y
   * - VSS
     - M9
     - 16
     - 1.6 um
     - 10.8 um
     - 2.98 to 4.58 um
     - 1.071 to 115.029 um
   * - VDD
     - M9
     - 16
     - 1.6 um
     - 10.8 um
     - 5.38 to 6.98 um
     - 1.071 to 115.029 um

Below the pins the block has M8 straps at the same pitch, M7 straps at
10.8 um, M5 and M6 straps at 5.4 um, and rails on M1 and M2. Over each
macro, the number of M5 and M7 straps follows from its current. The strip
uses the same grid script, so its straps keep their offsets from the west
core edge; its abstract has 15 straps of each net at the same pitch from the west.

The block is held to a static drop of 2.5% per rail within its grid,
measured from ideal supplies at its M9 straps. The drop of your grid up to
those straps adds to it, so the top's share of the chip's budget per rail
is that budget less the block's 2.5%.

.. list-table:: Static drop (signoff ``ir``)
   :header-rows: 1

   * - Rail
     - Limit
     - Base
     - Strip
   * - VDD
     - 2.5%
     - 1.09% (7.61 mV), worst at ``u_perceptron.u_weights_offset.u_bank0.u_macro_clock_buffer``
     - 1.44% (10.09 mV), worst at ``u_filter_history.u_prefetch_bank1.u_macro_clock_buffer``
   * - VSS
     - 2.5%
     - 0.96% (6.74 mV), worst at ``u_perceptron.u_weights_offset.u_bank0.u_macro``
     - 0.97% (6.76 mV), worst at ``u_perceptron.u_weights_offset.u_bank0.u_macro``

The drop was analysed at the bench's workload: 107.6 mW at TT in either,
of which 92.7 mW are the macros. Only static
drop was analysed.


Hand-off views
--------------

``make signoff`` ends with ``make views``, which writes the views of the
design after the ECO, the one that signoff judges, into
``build/handoff/VARIANT-eco/`` (``build/handoff/base-eco/`` for the base).
You can also run ``make views`` on its own once ``make eco`` has run, and
``VIEWS_VARIANT`` names another results folder. The strip's views go to
``build/handoff/strip-eco/``, with the same files.

.. list-table:: ``build/handoff/base-eco/`` and ``build/handoff/strip-eco/``
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents and origin
   * - ``isere_spp.gds``
     - Layout, the flow's final GDS. The fakeram macros have no layout in
       the kit and are empty cells.
   * - ``isere_spp.lef``
     - Abstract with every pin and the M9 supply straps. It blocks M1 to
       M9 over the block, so nothing of the top can be routed across it.
       The obstruction ends at y = 115.349 um in the base and 115.763 um in
       the strip, 0.751 and 0.337 um short of the north edge, so keep top
       wiring out of that strip too.
   * - ``isere_spp_slow.lib``
     - Timing model at SS (0.63 V, 100 C)
   * - ``isere_spp_typ.lib``
     - Timing model at TT (0.70 V, 25 C)
   * - ``isere_spp_fast.lib``
     - Timing model at FF (0.77 V, 0 C)
   * - ``isere_spp.v``, ``isere_spp_synth.v``
     - Final netlist, and the synthesized netlist
   * - ``isere_spp_SS.spef``, ``isere_spp_TT.spef``, ``isere_spp_FF.spef``
     - Parasitics of the routed design, one file per corner from the one
       extraction that the kit's single set of RC rules gives
   * - ``isere_spp.toml``, ``isere_spp.limits.toml``
     - The sign-off configuration and the specification's limits
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of functional and scan shift mode
   * - ``isere_spp_pins.csv``
     - Pin order (``edge``, ``order``, ``pin``, ``layer``, ``x_um``,
       ``y_um``), with the centre of each pin shape
   * - ``isere_spp_macros.csv``
     - Macro placement (``instance``, ``master``, ``orient``, ``x_um``,
       ``y_um``), with the lower-left corner of each placed macro

The timing models are written by OpenSTA, one corner per session, because
with both corners loaded the fast model took the slow corner's clock to
output. Each session loads the routed database and its SPEF under
``func.sdc`` with propagated clocks, and drops the port drivers and the
source latency of the constraints, so that those of the top count
instead. The abstract and both CSV files
are written in the slow session. The three SPEF files hold the same
extraction, because the kit has one set of RC rules (signoff read 92.20 pF
of wire at SS, TT and FF in the base, 98.36 pF in the strip).

Note that the timing models carry arcs only for the core-timed ports. The
ctrl clock is generated inside the block, and the AXI ports,
``rst_ctrl_n`` and ``scan_in[7]`` (whose chain starts at ctrl registers)
have a pin capacitance and no arc. ``scan_en`` has none either, since
functional mode holds it at 0, and neither have ``ev_addr[39:28]``, which
the block does not read. Time those ports with the netlist and SPEF
under ``func.sdc``, or hold your side to their budgets. The constraints
source ``/opt/signoff/sdc.tcl``, which comes with ``signoff``, to find the
register nearest the mean clock arrival.

Figures that rest on the typical-only fakeram views are estimates:

- the timing of paths that touch a macro (the worst setup path of the base
  at SS, from ``pf_ready`` into ``head[6]``, touches none)
- the macro power, 92.7 of the 107.6 mW, and with it the static drop

Every port is registered, so no port path passes through a macro.


Status
------

The base is signed off on the current RTL (run release-b61e713, SIGNOFF
PASS on ``base-eco`` after three ECO rounds): setup +18.4 ps at SS, hold
+8.3 ps at FF, no pin over the slew limit, clock-pin slew 47.5 ps at TT,
core port registers within 24.3 ps of the mean at every corner, routing,
DRC and LVS clean, drop 1.09%.

The strip takes no ECO round, since each of its earlier ECO routes was
stopped unconverged. On its flow route signoff found its netlist, ports,
pins and pin order unchanged against the base (``frozen``), routing, DRC
and LVS clean, clocks and drop met, and setup (-147.0 ps at SS), hold
(-13.4 ps at FF, -46.8 ps at SS in shift mode) and slew (154 pins at SS,
worst 0.454 ns on the ``scan_en`` inputs of the issue queue's clock gates)
missed.

The strip's misses stand in ``signoff/pending``. The views that
``build/handoff/base-eco/`` hold after ``make signoff`` are of the
signed-off base; those in ``build/handoff/strip-eco/`` are of the strip's
flow route, which is not signed off.

The following were not run or not measured:

- Any timing model of shift mode.
- DRC on the whole die. The deck ran on 44 of its 216 windows in the base
  and on 41 of 204 in the strip.
- LVS at device level. The kit has no LVS deck, so the wires of the layout
  were traced to the pins of the cells.
- DRC and LVS inside the macros, which have no layout and are taken as
  their LEF pins.
- Antennas, which signoff listed as not applicable.
- Dynamic drop, and the block's drop together with a top grid.
