# ----------------------------------------------------------------------
# spef.tcl
# Extracted parasitics of a final level at one corner
# ----------------------------------------------------------------------

source flow/common.tcl
set corner  $::env(HNF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

read_timing $corner
read_db $build/6_final.odb

# The technology LEF gives the cuts no resistance, so the platform's via
# values are set before extraction, as for the tile's timing views.
set_parasitics_estimate

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The platform's rules hold a single model, so the three corners carry the
# same resistance and capacitance. Each corner is still extracted in a
# session of its own, so that rules by corner need no other change.
#
# The top's SPEF holds the top's own nets, up to the pins of the tiles.
# Each tile is a block of its abstract, so its inner nets are in the
# tile's own SPEF, and coupling between the top's wires over a tile and
# the tile's wires below them is in neither file.
define_process_corner -ext_model_index 0 $process
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set spef $build/${level}_$process.spef
write_spef $spef.tmp
file rename -force $spef.tmp $spef
