# Well taps

read_db $::env(FLOW_DIR)/2_2_macros.odb

# Cut the rows around the macros and add taps
# The halo removes the rows next to each macro, which keeps cells off its pins.
set halo $::env(MACRO_HALO)
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

write_db $::env(FLOW_DIR)/2_3_taps.odb
