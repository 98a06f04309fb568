# ----------------------------------------------------------------------
# global_route.tcl
# Global route of the placed top with congestion reports
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
load_stage [expr {[info exists ::env(HNF_FROM)] ? $::env(HNF_FROM) : "placed"}]
read_constraints flow

set reports $build/reports

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The adjustment is set here only, so that placement never inflates cells
# for it. Five rip-up rounds show where the overflow stands; each takes
# one to two minutes on the top.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
if {[info exists groute_layer_adjustments]} {
    foreach {layer adjustment} $groute_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

set_top_routing_layers
set_global_routing_layer_adjustment $max_routing_layer 0.0

tee -file $reports/groute.txt [list \
    global_route -allow_congestion -congestion_iterations $groute_iterations \
        -congestion_report_file $reports/groute_congestion.rpt -verbose]

# ----------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set summary [open $reports/groute_summary.txt w]
puts $summary [format "groute_setup_wns_ps   %.1f" $setup_wns]
puts $summary [format "groute_setup_tns_ps   %.1f" $setup_tns]
close $summary
puts [exec cat $reports/groute_summary.txt]

save_stage groute

# ----------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------

# The heat map fills only once it is drawn
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1000 $build/groute_layout.png
gui::dump_heatmap Routing $reports/groute_congestion.csv
