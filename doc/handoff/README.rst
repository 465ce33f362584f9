Pin order and macro placement of the last full run
==================================================

Generated files; do not edit. ``make views`` wrote them with
``flow/scripts/write_views.tcl`` in run release-b61e713
(``runs/release-b61e713.rst``), and they were copied here unchanged from
``build/handoff/base-eco/`` (the base after its ECO, signed off) and
``build/handoff/strip-eco/`` (the strip's flow route, not signed off):

- ``base/isere_spp_pins.csv`` and ``strip/isere_spp_pins.csv``: edge, order
  along the edge (from the south on the west and east edges, from the west
  on the south edge), pin, layer, and the centre of the pin shape in um
  from the die's lower-left corner;
- ``base/isere_spp_macros.csv`` and ``strip/isere_spp_macros.csv``:
  instance, master, orientation and the lower-left corner of each placed
  macro in um.

The other views (GDS, abstract, timing models, netlists, parasitics,
constraints and sign-off configuration) are not kept in the repository:
``make signoff`` or ``make views`` writes them into ``build/handoff/``.
