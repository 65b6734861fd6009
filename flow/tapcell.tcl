# Well taps every 25 um, endcaps at row ends, rows cut 1 um clear of the macros

set tap_master TAPCELL_ASAP7_75t_L
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
