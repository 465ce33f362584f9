route-r0b: detailed route of the release-0b9fbfd tree
====================================================

The tree database of `release-0b9fbfd <release-0b9fbfd.rst>`_ copied into
a variant of its own, then ``make route VARIANT=r0b NUM_CORES=12
FLOW_ARGS="SKIP_INCREMENTAL_REPAIR=1"``: the same global route without the
repair that follows it, which had slowed to a crawl in the clean run, and
then the detailed route. It answers whether the macro pins, now on the
tracks, can be reached, and how many violations the first passes leave.

The global route came out as in the clean run, with no overflow and
551,496 um of wire.

The detailed route got past the point where run
`route-w48c <route-w48c.rst>`_ stopped. No ``DRT-0255`` or ``DRT-0419``
was raised on any macro pin. The first pass::

    Completing 10% with 0 violations.
    elapsed time = 00:02:26, memory = 8656.07 (MB).
    Completing 40% with 8772 violations.
    elapsed time = 00:10:41, memory = 12636.74 (MB).
    Completing 50% with 8772 violations.
    elapsed time = 00:11:41, memory = 11687.07 (MB).
    Completing 70% with 16909 violations.
    elapsed time = 00:27:40, memory = 15191.36 (MB).
    Completing 80% with 25078 violations.
    elapsed time = 00:36:47, memory = 17298.65 (MB).

The second half of the first pass, over the dense west band, took three
times as long as the first half. The run had not finished when this record
was written, 45 minutes into the detailed route, so whether the later
passes clear the violations is not known; its later figures,
the timing after extraction and the GDS are not known. Setup after the tree
was -8.5 ps in the flow's own timing, and since this run skips the repair
at global route, any setup or hold left after extraction is for the ECO
stage (``make eco``), which has not run yet.

Second attempt
--------------

The run was started again from its global-route database in a later
session, at 7 threads beside a clean run (``make do-5_2_route`` with the
same settings). Its first pass came to the same counts (8,772 at 30%,
16,909 at 60% and 70%, 25,078 at 80%) after 85 minutes, and was stopped
there: its floorplan, with the 2.95 um channel, has since been replaced,
and the clean run of the current floorplan needed its threads. Whether the
later passes of this floorplan clear the violations is still not known.
