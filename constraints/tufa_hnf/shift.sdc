# ----------------------------------------------------------------------
# shift.sdc
# Top constraints for scan shift
# ----------------------------------------------------------------------

set timing_mode shift
set constraint_dir constraints/tufa_hnf

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
