# ----------------------------------------------------------------------
# route.tcl
# Global and detailed routing with antenna repair
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
source flow/fences.tcl
load_stage cts

set reports $build/reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
if {[info exists groute_layer_adjustments]} {
    foreach {layer adjustment} $groute_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# The router closes the top routing layer over a block that obstructs the
# layer below it, so the top routes up to M8, given no capacity, to keep
# M7 open over the tiles. M7 carries only straight crossings there and is
# derated by 0.1 alone.
if {$level eq "tufa_hnf"} {
    set tech       [ord::get_db_tech]
    set top_level  [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set power_only [[$tech findRoutingLayer [expr {$top_level + 1}]] getName]
    set_routing_layers -signal $min_routing_layer-$power_only
    set_global_routing_layer_adjustment $power_only 1.0
    set_global_routing_layer_adjustment $max_routing_layer 0.1
}

# Fifteen rip-up rounds, and a route that still overflows goes on to the
# detailed router, which clears a few hundred edges by itself.
tee -file $reports/route_global.txt [list \
    global_route -allow_congestion -congestion_iterations 15 \
        -congestion_report_file $reports/route_congestion.rpt -verbose]

# Congestion map of the global route, for scripts/congestion_map.py. The
# heat map fills only once it is drawn, so the picture is saved first.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1000 $build/route_congestion.png
gui::dump_heatmap Routing $reports/route_congestion.csv
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# Repair here times the functional mode alone, since a session can read
# only one mode's constraints. Shift hold was repaired at the clock tree.
# The constraints are read on the global-route wires, since the port
# budgets take the register nearest the mean arrival as their reference.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -global_routing
set timing [open $reports/route_global_timing.txt w]
puts $timing [format "setup_wns_ps_slow  %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $timing [format "hold_wns_ps_fast   %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
close $timing

# The resizer routes globally again after every repeater that it inserts,
# and on the top's 61,000 drivers repair_design had not ended its first
# pass after 30 minutes. The top goes to detailed routing on the repair of
# its clock tree stage, and what routing costs it is repaired after.
if {$level eq "hnf_tile"} {
    repair_design
    repair_timing -setup -repair_tns 100 -max_passes 5 -setup_margin 5
    repair_hold_behind_ports 6
    legalize
    check_placement -verbose
    global_route -start_incremental
    global_route -end_incremental
} else {
    save_stage route_global
}

repair_antennas -ratio_margin 20 -iterations 5
check_placement -verbose

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Signals stay on the level's own layers, M8 too at the top
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

global_connect
save_stage routed
