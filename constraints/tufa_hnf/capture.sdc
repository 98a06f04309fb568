# ----------------------------------------------------------------------
# capture.sdc
# Top constraints for scan capture
# ----------------------------------------------------------------------

set timing_mode capture
set constraint_dir constraints/tufa_hnf

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
