strip-route: the strip revision through the flow's route, and signoff on it
===========================================================================

The strip revision (``VARIANT=strip``) ran from its placement to its GDS in
the working build at three threads, beside release-1b8e77e: ``make gds
VARIANT=strip NUM_CORES=3`` on 6f6f391's scripts, from the base's files of
the same build (the base's synthesis, scan netlist, stitched netlist, chain
order and floorplan, made by the same scripts as release-1b8e77e's and with
the same placement digest). No ECO ran on it.

Tree
----

The first try stopped in the tree stage's new useful-skew step
(``Error: cts.tcl, 90 invalid command name "NULL"``): the strip has an
output port, ``scan_out[5]``, among the endpoints under the setup margin,
and a path that ends on a port has no database instance. 6f6f391 skips such
paths. The tree then read::

    delay_late_registers: 56 registers under 40 ps, 0 with room on 0 clock nets
    post_cts: after repair
    worst slack max -21.37
    tns max -124.60
    worst slack min -131.24
    port clocks: core slow: mean insertion 286.5 ps over 7462 registers; 205 port registers from -14.6 to +30.2 ps of it

as in `place-strip <place-strip.rst>`_ (the strip's repair may only resize
and buffer). The useful-skew step moved nothing: all 56 registers under the
margin are on port paths, and a step would take them past the 25 ps limit
after the mean (12 already at +9 ps at SS, 44 at up to +21 ps at FF). The
worst endpoints are on input paths, ``u_access_in.a0_addr[6]`` at
-21.4 ps and ``staged_line[2]`` (behind ``pf_ready``) at -19.5 ps, whose
registers are already clocked after the mean, so the step has no room left
there; the input paths themselves were not analysed in this run.

Route
-----

The global route ended without overflow (557,653 um of guides). The
detailed route at three threads left 16,358, 4,466, 4,617, 129, 1, then 0
violations; its first pass took 24.6 minutes.

signoff on the flow's route
---------------------------

``signoff run signoff/isere_spp_strip.toml -D variant=strip -D base=base-eco
--out build/signoff/strip-route -j 12``, with ``base-eco`` in the build
linked to release-1b8e77e's signed base, so that ``[frozen]`` compares the
strip with the signed base's database::

    SIGNOFF FAIL isere_spp_strip-strip (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults

==================================  =============================================================
Check                               Result
==================================  =============================================================
frozen                              pass: 0 changes to ports, logic, pins and pin order against
                                    the signed base; no ``except`` name left unused
goals                               pass: die 19,034 um2 (the strip's goal at most 19,224 and
                                    the base's at most 20,300)
routing, drc, lvs                   pass: 0 opens of 39,240 signal nets, 0 shorts, 0 rule
                                    violations; the GDS holds every wire and cell
power, ir                           pass: 107.6 mW; drop 1.29% on VDD, 0.97% on VSS
equiv, rtl, gatesim, mutants,       pass
coverage, bench, lock
slack                               setup -96.3 ps in func at SS on 52 endpoints (the worst
                                    ``issue_line[41]`` into ``full_drop_seen``); hold -12.1 ps at
                                    FF on 131 endpoints (scan inputs) in func, -41.7 ps at SS in
                                    shift mode on 11 AXI inputs (``s_axi_araddr[8]`` into
                                    ``read_word[6]``)
clocks                              clock-pin slew 76.3 ps at TT on 6 of 7,564 pins (limit 60),
                                    the worst ``entry_lines[3587]/CLK``
electrical                          227 pins over the slew limit at SS, the worst ``_56195_/A``
                                    at 0.431 ns (limit 0.32)
record                              runs/signoff.csv has no row for the strip: the run was not
                                    made with ``--record``
==================================  =============================================================

These are the flow route's figures before any ECO; on the base, the flow's
route read -35.6 ps of setup at SS and -69.3 ps of shift-mode hold before
the ECO that signed it. The strip's route has not been through the ECO, so
nothing here says whether its ECO closes it. The strip's slack, clocks and
electrical misses stand in signoff/pending under ``isere_spp_strip``.

A first ECO round, stopped
--------------------------

``make eco VARIANT=strip NUM_CORES=10 ECO_ROUNDS=1`` then ran on this route
in the same build, from 19:00. Its slow session read the route's extraction
with SS alone as signoff does, and read signoff's setup to the picosecond::

    eco_corner: before at slow
    worst slack max -96.29
    worst slack min -44.25

It put 23 buffers on 22 nets over the slew limit, resized 291 cells for
setup (206 by threshold voltage; the strip allows no pin swap or clone) and
8 buffers to split loads, and stopped at -23.98 ps on ``staged_line[2]``
(RSZ-0062); 52 hold buffers left ``read_word[8]/SI`` at -24.45 ps at SS
(RSZ-0064); 321 cells changed. The fast session read -16.85 ps of hold at
FF (TNS -334.85 ps) and put 404 buffers in to 5 ps and 640 more to 10 ps,
1,044 cells changed. Its route of every net left 18,810, 5,975, 5,467, 310,
65, 28, 11 and 11 violations after its first eight passes, and was stopped
at 19:44 in the ninth, to end the working session without a run going. So
the strip's ECO has not finished a round: its slow session could not take
setup past -24 ps with resizing and buffering alone, on the same port-path
registers as the tree, and the input paths into ``staged_line`` and
``a0_addr`` are the strip's next work.
