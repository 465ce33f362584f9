# Global routing reserve

# Keep a fifth of each layer's tracks for the detailed router, where the platform keeps a quarter.
# With a quarter, the placed design kept 126 gcells one or two tracks over at the west end of the
# logic band after 15 extra iterations, and with a fifth it converged after 13. This is set here,
# not at the floorplan, so that the placer keeps estimating congestion with the quarter.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
