# Ouse-LSU timing model

source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_OUTPUT)
set check $::env(VIEWS_CHECK)

# load the corner
foreach lib $::env(VIEWS_LIBRARIES_$corner) {
  read_liberty $lib
}
read_db $::env(VIEWS_INPUT)/6_final.odb

# Leave out the driving cells, because write_timing_model counts the
# clock port's driver into every arc. Read the parasitics after the
# constraints, so that the output loads are timed.
read_sdc_without $views/lsu_func_$corner.sdc {set_driving_cell} $check/model_$corner.sdc
read_spef $views/lsu_$corner.spef

# write the model
write_timing_model -library_name lsu_$corner -cell_name lsu $views/lsu_$corner.lib
puts "model: wrote $views/lsu_$corner.lib"

# Time the ports flat for the read-back check, with the derates and
# then without them, since write_timing_model leaves the derates out.
measure_port_timing $check/clocks_$corner.tsv $check/flat_$corner.tsv
unset_timing_derate
measure_port_timing $check/clocks_$corner.tsv $check/nominal_$corner.tsv
