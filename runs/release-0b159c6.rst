release-0b159c6: the flow's fast corner clocks ctrl late
========================================================

A clean clone of commit 0b159c6, with the build folder empty and an empty
HOME, ran ``make signoff NUM_CORES=12 ROUTE_ITERATIONS=1
SIGNOFF_ARGS=--record``. It was stopped in the first detailed-route pass,
once the clock tree's log showed a hold repair that had not closed. It
carried three changes over `release-8d926b4 <release-8d926b4.rst>`_:

- the tree's non-default rule (double width and spacing) is taken off the
  192 root nets of the issue queue's entry clock gates
  (``flow/scripts/post_cts.tcl``);
- the flow SDC no longer gives the scan inputs of the flops the shift
  clock's 10 ns, so that repair sees the func-mode setup of ``scan_in[7]``
  into its chain's first register, where signoff read -335 ps;
- the flow SDC adds a minimum input delay of 0 from the core mean on the
  AXI inputs and ``rst_ctrl_n``, as shift mode counts them, where signoff
  read -68 ps of hold.

Synthesis gave the same netlist as release-8d926b4 (``cmp`` of
``1_2_yosys.v``).

Clock tree
----------

The post-tree script took the rule off the entry gates' roots::

    post_cts: non-default rule taken off 192 entry clock root nets

and the tree's repair ended far from where it had::

    post_cts: before repair           post_cts: after repair
    worst slack max -137.00           worst slack max -63.59
    worst slack min -172.29           tns max -399.54
                                      worst slack min -148.76
                                      tns min -2711.06
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

(release-1731c6d, same placement flow: -45.5 ps setup and +3.8 ps hold
after the repair.) The worst hold endpoint stayed
``u_axi_regs.read_word[8]$_DFF_P_/SI`` at -148.5 ps through the whole hold
pass, followed by the register file's data inputs from the AXI ports.

Diagnosis
---------

The flow's sessions load the slow and the fast corner together. A report
of the worst hold path into ``read_word[8]`` at each corner, in one flow
session on this run's tree database, shows the capture clock's path from
``clk_core`` through the core tree to the ctrl gate with the same delays
at both corners (66.35, 53.85, 40.38 ps ... 86.67 ps at the gate), while
the launching core clock has its own fast delays. The timer takes the
source latency of the generated clock ``ctrl`` from the slow corner in
the fast corner too. In the same session::

    mean clock arrival   slow     fast
    core                 313 ps   195 ps
    ctrl                 376 ps   346 ps

Signoff, which loads one corner per session, read the ctrl mean at FF
63 ps behind the core mean on release-8d926b4 (230 against 166 ps). In the
flow, every path from a core register or a core-timed input into a ctrl
register shows false hold at the fast corner: up to -172 ps on
``scan_in[7]``, -43 ps on core-to-ctrl read data. A minimum counted from
the core mean put the AXI inputs into that class, and the repair could
not close them. The same false hold explains the -335 ps of
release-8d926b4: with the scan input's setup hidden, the earlier hold
repair put five hold buffers (about 500 ps at SS) on ``scan_in[7]`` to
cover a hold need that the flow's fast corner overstates by the ctrl
clock's error there, about 115 ps.

Fix: 45f8dde counts the AXI inputs' shift-mode minimum from the ctrl
mean, earlier by the lead of the ctrl mean over the core mean at the slow
corner (63 ps on this tree with placement parasitics; routed, signoff
read about 104 ps at SS on release-8d926b4, so the flow asks for less than
signoff will). In one flow session on this run's tree, read with the new
SDC, the AXI inputs show +161 ps of hold at the fast corner and +358 ps at
the slow one, and none of them is among the false misses. The scan input's
single-cycle setup stays; its false hold at the fast corner stays in the
flow's figures, unrepaired, since setup bounds it.

Global and detailed route
-------------------------

The global route needed 2 extra iterations and ended with no overflow,
782,030 of demand and 536,096 um of wire (release-8d926b4: 795,602). The
first detailed pass, at 12 threads, reported::

    Completing 30% with 4098 violations.      (release-8d926b4: 6728)
    Completing 50% with 4098 violations.      (release-8d926b4: 6728)

when it was stopped. The router counts a batch's violations as it ends, so
these are the first batches, which hold the west band.

Open
----

- The flow still times ctrl-captured paths with a false fast-corner clock.
  A flow SDC that lets ``core`` run through the ctrl gate, with the ctrl
  period given as multicycles, would remove it; not yet written.
- The routed lead of ctrl over core (about 104 ps at SS) exceeds the
  63 ps that the tree's placement parasitics give.
