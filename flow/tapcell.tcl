# Rows end one halo short of every macro, then taps every 14 um

tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(OCC_MACRO_HALO) \
  -halo_width_y $::env(OCC_MACRO_HALO)
