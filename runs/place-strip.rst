place-strip: the strip revision through placement and the clock tree
====================================================================

The strip revision was built for the first time, from the base results of
`release-67a4c07 <release-67a4c07.rst>`_: its synthesized netlist, scan
netlist, stitched netlist, chain order and floorplan were copied into the
build's base folder, and ``make place VARIANT=strip NUM_CORES=4`` then
``make cts VARIANT=strip NUM_CORES=4`` ran at ea092b1 (the tree at 01bae27,
whose flow scripts are the same). The placement took 11 min 58 s from the
copy of the base's files to the end of its repair, at four threads on a
shared machine.

Outline and floorplan
---------------------

The outline script sized the core from the base's scan netlist::

    outline: core 161.784 x 113.940 um, cells 5683.4 um2, macros 8099.7 um2, starting utilization 55.00%
    macros: north row channels 3.10 4.01 4.01 4.01 6.33 um, 0.00 um between groups
    macros: south row channels 3.59 3.24 3.24 3.59 um, 0.00 um between groups
    frozen_pins: 247 pins kept, 42 east pins moved by -9.072 um

The die is 163.944 by 116.100 um (19,034 um\ :sup:`2`). The macro rows now
run to the core's east edge, which gives them 1.2 um more than the base's,
and ``clk_core`` (95.39 um, frozen) still enters in the channel between the
two confidence banks (94.30 to 97.49 um).

The floorplan's own setup repair took the strip's settings, and its move
list lost buffer removal and pin swap::

    repair_timing ... -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -verbose
    [INFO RSZ-0100] Repair move sequence: SizeUpMove VTSwapSpeed

Failures on the way
-------------------

The first try stopped in the first placement step on
``can't read "::env(MACRO_ROWS_HALO_Y)"``: the flow erases its
floorplan-only settings before placement, so the register file's region
is now bounded by the macro rows themselves.

The second try stopped in timing-driven global placement::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output268/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net267

Global placement calls ``remove_buffers`` when it is timing driven, which
removed all 3,095 buffers of the stitched netlist in a probe, the scan-port
buffers among them. The strip had marked the buffers dont-touch to keep
them, and the placer's own repair then could not buffer in front of them.
The nets on the buffers are marked instead (4,678 nets), which
``remove_buffers`` also honours, and cleared after global placement::

    hold_buffers: 3095 buffers held through global placement by 4678 nets
    [INFO RSZ-0026] Removed 0 buffers.
    release_buffers: 4678 nets released

Placement
---------

The register file was held in the east end of the logic band::

    register_file: 645 cells east of x = 150.171 um, from y = 43.104 to 73.008 um

After the release, 591 of its 645 cells stay in that box and none is in the
west band. The eviction registers (``u_evict_in``) moved 17 um west to make
room, with their median from 145.7 to 128.6 um. The setup repair at the
placement skipped the three moves and made 13 resizes and 5 buffers
(``make timing-place``, slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - base, release-67a4c07
     - strip, place-strip
   * - core (um)
     - 170.856 x 113.940
     - 161.784 x 113.940
   * - starting utilization (check)
     - 50.00%
     - 55.00%
   * - placed standard cells
     - 35,005
     - 35,174
   * - standard-cell area (um2)
     - 5,820
     - 5,831
   * - WNS setup, core (ps)
     - -9.96 (``u_perceptron.queue_count[0]``)
     - -0.07 (``u_perceptron.inc_train_events[1]``)
   * - TNS setup (ps)
     - -13.95
     - -0.07
   * - worst setup, ctrl (ps)
     - +5.13
     - +54.02
   * - worst hold, core and ctrl (ps)
     - +2.42, +15.80
     - +1.86, +16.67
   * - issue-queue cells in the west band
     - 4,574 of 4,879
     - 4,665 of 4,879
   * - global placement, seconds
     - 973 (14 threads)
     - 229 (4 threads)

The strip carries the base's 3,095 buffers from the start, including the
2,906 that the base's timing-driven global placement had put in, so its own
global placement added few.

Clock tree
----------

``make cts VARIANT=strip`` took 26 min 48 s at four threads (the base's
tree took 15.1 minutes at 14). The project's repair after the tree took the
strip's settings, and its move list has no buffer removal, pin swap or
cloning::

    repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove BufferMove SplitLoadMove
    [INFO RSZ-0051] Resized 65 instances: 17 up, 0 up match, 0 down, 48 VT
    [INFO RSZ-0032] Inserted 984 hold buffers.

The base's repair at the same point swapped pins on 5 instances. The
balancing of the gated branches removes buffers from the ctrl gate's delay
chain (7 here), which are the strip's own tree buffers, not the frozen
netlist's. Figures from the tree stage's own report (``post_cts``), at the
slow corner for setup:

.. list-table::
   :header-rows: 1

   * - Figure
     - base, release-67a4c07
     - strip, place-strip
   * - setup before repair, WNS (ps)
     - -137.00
     - -126.95
   * - setup after repair, WNS and TNS (ps)
     - -45.47, -308.0
     - -51.55, -901.4
   * - hold after repair, worst (ps)
     - -148.76
     - -123.01
   * - hold buffers
     - 2,118
     - 984
   * - core port registers from the mean, slow corner (ps)
     - -8.2 to +20.3
     - -26.6 to +15.5
   * - ctrl port registers from the mean, slow corner (ps)
     - -1.6 to +1.8
     - -1.2 to +3.8
   * - cells after the tree
     - 38,758
     - 38,648

The hold figure is the one endpoint ``u_axi_regs.read_word[8]/SI`` at the
fast corner in both, the false miss of the flow's two-corner session (plan,
Routing). A separate timing session on the tree's database, which reads the
flow's constraints without the tree's clock-wire setting, puts the worst
setup endpoints on the access input registers (``u_access_in.a0_pc[14]``
at -43.98 ps, then ``a0_addr[*]``), whose port registers sit up to 26.6 ps
ahead of the mean clock. The balancing of the port registers is where the
strip's tree needs work next.

Checks
------

``make check-floorplan VARIANT=strip`` passed every item on the placed
database, the new ones included::

    PASS utilization: 55.00% of the core outside the macros, target 55.0 +- 0.5
    PASS outline: core 161.784 x 113.940 um, aspect 1.420
    PASS macros:rows: 17 macros, upright on the north and south edges, west of the east 0.0%:
    PASS pins:sides: acc_ west south, pf_ west north, ev_ east, the rest south west of 147.550 um:
    PASS pins:base: 247 west and south pins as in the base:
    PASS pins:east_order: 42 east pins at x = 163.944 um in the base's order and layers:
    PASS scan:chains: 8 chains of 945/945/946/945/945/946/945/946 flops, 1 lockup latches:
    PASS scan:order: 8 chains in the order of .../strip/scan_chains.json:
    FLOORPLAN CHECK PASS

``make test-check-floorplan VARIANT=strip`` failed each of its twelve
planted faults on its own item, the three new ones (two east pins swapped,
an access pin moved by 1 um, two neighbouring flops of a chain swapped)
included. It took two invocations: the first stopped at ``skipped_flop``,
whose first scan flop in the strip's order drives no SI directly, so the
fault now takes the first flop that does (on the base it picks the same
flop as before, and still fails its item). ``signoff run signoff/isere_spp_strip.toml --early`` on the placed
database passed sdc, constrained, exceptions and taps (SIGNOFF PARTIAL); its
lock check was not applicable from this clone's location.

The base's results were compared with those of the unchanged scripts on
the same synthesized database: the scan netlist, the floorplan, macro, tap
and grid databases and the first placement step's database are
byte-identical, and ``make check-floorplan VARIANT=base`` and
``make test-check-floorplan VARIANT=base`` (nine faults) still pass on the
base's placement. The floorplan's SDC is not
compared, because its macro derate lines change order with the process
environment alone: the unchanged scripts wrote them in another order when
one environment variable was added, or when the checkout lay in a folder
of another name.

The tree with the closure scripts
---------------------------------

After the strip branch joined main, its tree was built again from the same
placement with the scripts of c7bae71 (clock leaves split at 40 ps, macros
clocked earlier by their slack, 20 ps setup margin, 20% slew margin), at
four threads::

    split_clock_nets: 198 clock nets over 40 ps; 198 split, 0 drivers moved
    advance_macro_clocks: 6 macros clocked earlier
    post_cts: after repair
    worst slack max -64.96
    tns max -1318.48
    worst slack min -130.83
    port clocks: core slow: mean insertion 301.6 ps over 7462 registers; 205 port registers from -30.8 to +26.6 ps of it, worst u_issue_queue.pf_valid$_SDFF_PN0_/CLK

Setup came out 13.4 ps worse than with the earlier scripts (-51.55 ps), on
39,007 cells with 1,516 hold buffers. Its paths were not read in this
session. That tree used the gate balance of c7bae71, before the generated
clocks were deleted for its measurement (3e6b272).

Tree on release-22ca9d3's base
------------------------------

At df0a53b, ``make place VARIANT=strip NUM_CORES=2
STRIP_BASE=<release-22ca9d3's base results>`` and ``make cts VARIANT=strip
NUM_CORES=2`` ran from the netlist, chains and floorplan of the clean run
release-22ca9d3 (which placed the base as release-67a4c07 did). The
placement's repair read -0.49 ps in its two-corner estimate. The tree stage
took 15.8 minutes and read, after its repair to the 40 ps margin (304
endpoints within it; 343 cells resized, 296 of them to a faster threshold
voltage, 4 buffers)::

    post_cts: after repair
    worst slack max -21.37
    tns max -124.60
    worst slack min -131.24
    tns min -141.82

    port clocks: ctrl slow: mean insertion 304.0 ps over 102 registers; 101 port registers from -1.5 to +3.2 ps of it
    port clocks: core slow: mean insertion 286.5 ps over 7462 registers; 205 port registers from -14.6 to +30.2 ps of it

The hold figure is the false fast-corner endpoint ``read_word[8]/SI`` of
the two-corner session, as in the base. The strip's tree at c7bae71, on the
same base netlist with a 20 ps setup margin, read -65.0 ps (TNS -1,318 ps).

The global route of that tree (``make flow-do-5_1_grt VARIANT=strip
NUM_CORES=8``, at c37a101, whose global-route inputs are those of
df0a53b) took 8.5 minutes and 5 extra iterations, and ended with no
overflow on any layer (M3 the fullest at 62.5%), 557,653 um of guides for
39,138 nets; the base's took one extra iteration for 540,076 um. The strip
was not routed in detail.

Not run or not checked
----------------------

- The route, the ECO and ``signoff run`` on the strip, so the ``[frozen]``
  table and the die-area goal of ``signoff/isere_spp_strip.toml`` have not
  been judged yet. The ECO's setup repair now takes the strip's
  ``SKIP_PIN_SWAP`` and ``SKIP_GATE_CLONING`` (e0203d5).
- ``make route`` and ``make gds`` for the strip (``do-route``,
  ``do-finish do-gds``) have not been run.
- The base's flow from global placement on was not run again with these
  scripts. Its commands there are unchanged in their arguments
  (``pre_cts.tcl`` adds the skip options only when the strip sets them).
- CI does not run the strip, which needs the base's placement first.
