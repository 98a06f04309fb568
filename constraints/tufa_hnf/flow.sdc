# ----------------------------------------------------------------------
# flow.sdc
# Top constraints for the implementation flow
# ----------------------------------------------------------------------

# Test mode and scan enable are left free, see ports.sdc
set timing_mode flow
set constraint_dir constraints/tufa_hnf

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
