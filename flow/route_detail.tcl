# ----------------------------------------------------------------------
# route_detail.tcl
# Top detailed route on the saved global routes
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
load_stage route_global
set ::clock_tree_built 1
read_constraints func

set reports $build/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The router's rounds are capped, since the first route of the top fell
# from 22,378 violations to 35 in six rounds and four hours and then held
# at 35 (record top-first-route). The rest are left to the burn-down on the
# saved database.
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 8 -verbose 1
puts "route_detail: detailed route in [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/route_antennas.rpt

global_connect
save_stage routed
