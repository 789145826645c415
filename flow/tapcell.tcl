# Rows stop 2 um short of every macro. The notch has no rows at all, because the
# core polygon leaves it out.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
