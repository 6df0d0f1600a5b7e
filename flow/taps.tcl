source $::env(FLOW_DIR)/load.tcl
read_db $build/pins.odb

# ROWS AND TAPS
# Rows are cut 0.5 um clear of each macro. The keep-out's rows are cut as well, and every row end gets an end cap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.5 -halo_width_y 0.5

write_db $build/taps.odb
