strip-band: room along the strip's west edge for the tree's buffers
===================================================================

Why the strip missed setup
--------------------------

The strip's route (`strip-route <strip-route.rst>`_) read -96.3 ps of setup
at SS, and the first ECO round's slow session stopped at -24 ps on
``staged_line[2]``. Its worst paths run from ``pf_ready`` through the
staging logic into ``staged_line``. On the ECO's slow database, read with
OpenSTA at SS on its extraction, ``pf_ready`` into ``staged_line[4]`` had
251 ps of data path in the strip against 179 ps in the signed base
(release-1b8e77e), with the same cells: in the strip the gates in front of
the register stood far from it, ``_38107_`` (NOR2) 21 um east at
(24.1, 27.5) um and ``_38108_`` (AO21) 23 um south at (10.5, 4.6) um, where
in the base both stand within 1 um of the register at (3.1, 28.9) um.

The placement was not the cause: in the strip's ``3_place.odb`` both gates
stood within 1 um of the register. The tree stage moved them. Comparing
``3_place.odb`` with ``4_cts.odb`` cell by cell:

- strip: 125 logic cells (not clock gates, which the tree stage places on
  purpose) moved by more than 10 um, and 357 by more than 5 um; the worst
  are the input logic and input buffers of the west band at y = 20 to 31 um,
  moved 18 to 22 um east or south; the last legalization of the tree stage
  moved cells by 8,804 um in total, 23.9 um at most;
- base: about 7 logic cells moved by more than 10 um; the same legalization
  moved 2,583 um in total.

The tree stage puts about a hundred hold buffers (HB4xp67) and its clock
buffers along the west edge in both revisions (108 and 98 in the window
x < 8 um, y = 18 to 34 um). The strip's global placement had packed that
band fuller: the share of cell area in the band x < 8 um, in 8 um steps
from the south edge, read

===========================  ==================================
Database                     Band x < 8 um, y = 0 to 56 um
===========================  ==================================
base, ``3_place.odb``        64 to 71%
base, ``4_cts.odb``          70 to 81%
strip, ``3_place.odb``       69 to 81%
strip, ``4_cts.odb``         79 to 88%
===========================  ==================================

so the legalizer had no room near the edge and pushed the input logic out.

The change
----------

``flow/scripts/pin_band.tcl``, sourced before the strip's global placement,
puts fixed placeholder cells (DECAPx4) over a share of a band along the west
edge, in every row, and ``release_buffers.tcl`` deletes them right after
global placement, before any legalization. Global placement then leaves room
in the band that the tree and repair can use. A partial placement blockage
says the same, but global placement counts it in the register file's region
too, which then read 1,646% full and stopped (GPL-0301). The strip's flow
configuration sets the band (``PIN_BAND_WIDTH``, ``PIN_BAND_DENSITY``); the
base has none, and its flow is unchanged.

Two settings ran side by side from the same inputs, at six threads each,
``make cts VARIANT=strip-b60`` and ``strip-b50``, in a separate build, with
this commit's scripts and the band's settings on the command line:

==================  =========================  ===================  =====================  ========================
Band                Band after placement       Band after the tree  Tree's setup at SS     Port registers (core, SS)
==================  =========================  ===================  =====================  ========================
none (strip-route)  69 to 81%                  79 to 88%            -21.37 ps, TNS -124.6  -14.6 to +30.2 ps
8 um at 60%         47 to 59%                  53 to 77%            +15.15 ps, TNS 0       -15.2 to +28.7 ps
10 um at 50%        38 to 44%                  43 to 58%            +21.27 ps, TNS 0       -28.4 to +31.8 ps
==================  =========================  ===================  =====================  ========================

(Band figures for x < 8 um, y = 0 to 56 um; setup is the tree stage's own
two-corner estimate after its repair; port registers are the tree's report of
their clock arrival against the mean.) The tree's final legalization moved
cells by 6.4 um at most with the 10 um band. The strip's configuration takes
10 um at 50%, the better of the two at the tree, which also leaves the most
room for the ECO's hold buffers. Neither setting has been routed here; the
release run that follows this commit routes the strip with it.
