# ----------------------------------------------------------------------
# func.sdc
# Tile constraints for functional mode
# ----------------------------------------------------------------------

set timing_mode func
set constraint_dir constraints/hnf_tile

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
