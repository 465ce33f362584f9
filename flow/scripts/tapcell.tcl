# Taps and end caps

# Drop row pieces under 3 um, so that a channel narrower than 5 um between two 1 um halos holds no
# cells. The global placer put cells into such a channel, and detailed placement then found no
# legal site within reach for them (DPL-0036). Pins there leave on M5 over the macros.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 3.0
