# Global routing reserve

# Keep a fifth of the tracks of M2 to M4 for the detailed router, where the platform keeps a
# quarter, and 15% of M5 to M7, which carry no cell pins. With a quarter everywhere, the placed
# design kept 126 gcells one or two tracks over at the west end of the logic band after 15 extra
# iterations. With a fifth everywhere the tree's database still ended 30 iterations with two
# horizontal gcells over there, one of them beside the signature table's pins, where the wires
# that cross the north row climb to M6. This is set here, not at the floorplan, so that the placer
# keeps estimating congestion with the quarter.
set_global_routing_layer_adjustment M2-M4 0.20
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
