# Ouse-LSU power grid

read_db $::env(RESULTS_DIR)/2_2_macros.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cut the rows at the banks first, because the rails follow the rows and
# would otherwise cross every bank over its M1 and M2 obstructions.
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Build the core grid from rails on M1 and M2, M5 straps to lift them,
# and an M8 and M9 mesh that carries the block pins and runs over the
# banks as well.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(CORE_STRAP_PITCH) -offset 0.3
set mesh_spacing [expr {$::env(MESH_PITCH) / 2.0 - $::env(MESH_WIDTH)}]
set mesh_offset [expr {1.8 - $::env(MESH_WIDTH) / 2.0}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $::env(MESH_WIDTH) -spacing $mesh_spacing \
    -pitch $::env(MESH_PITCH) -offset $mesh_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Keep the stacks from M5 to M8 a few cuts tall, so that their M6 and M7
# pads close a few signal tracks under each M8 strap and not all of them.
# The deck wants wider cut spacing on V6 and V8 than pdngen's arrays give.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows $::env(STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed every SRAM from its M4 pins through M5 straps up to the core
# grid's M8, which crosses the whole bank row.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $::env(DATA_BANK_MASTER) $::env(TAG_BANK_MASTER)] \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing [expr {$::env(MACRO_STRAP_PITCH) / 2.0 - 0.12}] \
  -pitch $::env(MACRO_STRAP_PITCH) -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows $::env(STACK_ROWS)

pdngen

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
