# Global routing reserve

# Keep a fifth of the tracks of M2 and M3 for the detailed router, where the platform keeps a
# quarter; these carry the cells' pin access. The horizontal layers above keep less: 15% of M4 and
# 10% of M6, and M5 and M7 keep 15%.
#
# With a quarter everywhere, the placed design kept 126 gcells one or two tracks over at the west
# end of the logic band after 15 extra iterations (runs/floorplan-w48.rst). With a fifth on M2 to
# M4 and 15% above, the clean run of 314441a still had 90 to 130 gcells one track over after 50
# iterations, all horizontal and all at x = 50 to 60 um: the mouth of the logic band, where every
# wire between the issue queue and the logic band crosses, and the channel beside the signature
# table's pins (runs/release-314441a.rst). The same tree database converged in 12 iterations with
# 15% on M4 and 10% on M6, and in 14 with M2 at 15% as well; M2 stays at a fifth.
#
# This is set here, not at the floorplan, so that the placer keeps estimating congestion with the
# quarter.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
