# Ouse-LSU power grid

read_db $::env(RESULTS_DIR)/2_2_macros.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from rails on M1 and M2, M5 straps to lift them,
# and an M8 and M9 mesh that carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch $::env(MESH_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch $::env(MESH_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The deck wants wider cut spacing on V6 and V8 than pdngen's arrays give.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed every SRAM from its M4 pins through dense M5 straps and M8 straps,
# because a few sparse straps would lose most of the drop budget on one
# bank.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $::env(DATA_BANK_MASTER) $::env(TAG_BANK_MASTER)] \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.88 -pitch $::env(MACRO_STRAP_PITCH) -offset 0.5
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 3.4 -pitch $::env(MACRO_M8_PITCH) -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
