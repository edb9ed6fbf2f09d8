# rows stop 1.08 um short of the macros, and the slivers left between
# macro pairs are dropped. The kit's tap cell doubles as the end cap, so the
# narrow rows in the channels are tapped at both ends.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 2.16
