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

# Write the model before anything is timed. write_timing_model takes
# the outputs without their loads, but keeps any parasitics that an
# earlier timing reduced with the loads, and would then read every
# output 27 to 34 ps long at SS.
write_timing_model -library_name lsu_$corner -cell_name lsu $check/stock_model_$corner.lib
puts "model: wrote $check/stock_model_$corner.lib"

# Read the parasitics again, since the timer keeps those that the model
# reduced without the output loads. Without this, an output behind a
# long wire reads up to 32 ps short flat at SS (dtlb_req0_valid).
read_spef $views/lsu_$corner.spef

# Time the ports flat for the read-back check, with the derates and
# then without them, since write_timing_model leaves the derates out.
measure_port_timing $check/clocks_$corner.tsv $check/flat_$corner.tsv
unset_timing_derate
measure_port_timing $check/clocks_$corner.tsv $check/nominal_$corner.tsv

# Replace the model's clock-to-output tables with flat timing, since the
# stock tables time the output buffer alone, into the wire's capacitance
# and the load, and leave out the wire's resistance. That read
# dtlb_req0_valid 8.7 ps short at SS, behind 2.6 kOhm of wire.
source [file join [file dirname [info script]] output_tables.tcl]
