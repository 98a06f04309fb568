# ----------------------------------------------------------------------
# scan.sdc
# Tile scan port budgets
# ----------------------------------------------------------------------

# Tile chains run straight to the top's scan ports, which leave 40% of the
# shift period outside the block. The tile keeps 40% of its clock's period,
# as at the window ports. Outside shift the chain ends carry functional
# flop outputs on the core clock and are held the same way.
set scan_clock   [expr {$timing_mode eq "shift" ? "shift_clk" : "core_clk"}]
set scan_outside [expr {0.6 * [get_property [get_clocks $scan_clock] period]}]
set scan_edge    [at_mean_arrival $scan_clock]

set_input_delay  {*}$scan_edge -max $scan_outside [get_ports scan_in*]
set_input_delay  {*}$scan_edge -min 0.0           [get_ports scan_in*]
set_output_delay {*}$scan_edge -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0.0           [get_ports scan_out*]
