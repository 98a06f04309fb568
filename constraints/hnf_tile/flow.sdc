# ----------------------------------------------------------------------
# flow.sdc
# Tile constraints for the implementation flow
# ----------------------------------------------------------------------

# Scan enable is left free, see ports.sdc
set timing_mode flow
set constraint_dir constraints/hnf_tile

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
