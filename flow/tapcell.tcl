# Ouse-LSU taps and end caps

read_db $::env(RESULTS_DIR)/2_3_pdn.odb

# cut rows at the macros and insert taps
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# connect the new cells to the grid
global_connect

write_db $::env(RESULTS_DIR)/2_4_tapcell.odb
