# ----------------------------------------------------------------------
# shift.sdc
# Tile constraints for scan shift
# ----------------------------------------------------------------------

set timing_mode shift
set constraint_dir constraints/hnf_tile

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
