Pin order and macro placement of the release run
================================================

Generated files; do not edit. ``make views`` wrote them with
``flow/scripts/write_views.tcl`` in run release-fb5333d
(``runs/release-fb5333d.rst``), from the base's final database, and they
were copied here unchanged from ``build/handoff/base-eco/``:

- ``base/isere_spp_pins.csv``: edge, order along the edge (from the south on
  the west and east edges, from the west on the south edge), pin, layer, and
  the centre of the pin shape in um from the die's lower-left corner;
- ``base/isere_spp_macros.csv``: instance, master, orientation and the
  lower-left corner of each placed macro in um.

The strip's files are not here yet: the strip is not signed off, and its
views have not been written. The other views (GDS, abstract, timing models,
netlists, parasitics, constraints and sign-off configuration) are not kept
in the repository: ``make signoff`` or ``make views`` writes them into
``build/handoff/``.
