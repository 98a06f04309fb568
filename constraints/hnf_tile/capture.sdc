# ----------------------------------------------------------------------
# capture.sdc
# Tile constraints for scan capture
# ----------------------------------------------------------------------

set timing_mode capture
set constraint_dir constraints/hnf_tile

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
