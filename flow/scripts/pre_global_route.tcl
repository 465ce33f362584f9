# Global routing reserve

# Keep 30% of M2 and 40% of M3 for the detailed router, which needs them for the cells' pin access,
# and 10% of M4 and M5 and 5% of M6 and M7, which carry no cell pins. This moves wire off the two
# lowest layers where the west band is full, and onto M5 to M7, which carried 8 to 30% of their
# tracks.
#
# The detailed route of release-90b3110, with 20% on M2 and M3, 15% on M4, M5 and M7 and 10% on
# M6, left 37,588 violations after its first pass and was far from converging, while the band's
# guides filled 80 to 95% of M2 and M3 (runs/release-90b3110.rst). On that run's tree database
# this reserve converged in 17 extra iterations with 14% less wire on M2 and 20% less on M3. A
# quarter on every layer left 126 gcells over at the west mouth of the logic band
# (runs/floorplan-w48.rst), and 40% on M2 did not converge in 26.
#
# This is set here, not at the floorplan, so that the placer keeps estimating congestion with the
# platform's quarter.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.05
