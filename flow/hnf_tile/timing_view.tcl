# ----------------------------------------------------------------------
# timing_view.tcl
# Tile Liberty timing model at one corner
# ----------------------------------------------------------------------

source flow/common.tcl
set corner  $::env(HNF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

read_timing $corner
read_db $build/placed.odb
set_parasitics_estimate

# The view is written without a driving cell on the inputs, which the
# model would otherwise count into every arc.
set ::hnf_timing_view 1
read_constraints flow
estimate_parasitics -placement

write_timing_model -library_name hnf_tile_$process -cell_name hnf_tile $build/hnf_tile_$process.lib.tmp
file rename -force $build/hnf_tile_$process.lib.tmp $build/hnf_tile_$process.lib
