# ----------------------------------------------------------------------
# func.sdc
# Top constraints for functional mode
# ----------------------------------------------------------------------

set timing_mode func
set constraint_dir constraints/tufa_hnf

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
