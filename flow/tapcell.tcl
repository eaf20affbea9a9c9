# Rows stop 2.16 um short of every macro, which keeps cells off the SRAM edges.
# Taps stand at most 25 um apart so that every cell is within the kit's
# 30 um of one on both wells, in the short rows beside the macros too.
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x 2.16 -halo_width_y 2.16 -row_min_width 2.16

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2.16 \
  -halo_width_y 2.16
