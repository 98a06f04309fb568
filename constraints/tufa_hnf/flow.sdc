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

# Design slew limit
# Repair on estimated wires once left a 97 fF net to tiles 6 and 7 at
# 1,952 ps of slew (run E6's clock tree stage). The tile's timing views
# hold its data inputs to the slew of its own sign-off, and the cells'
# Liberty limit of 320 ps holds on every other net in this mode too.
set_max_transition 320.0 [current_design]
