# ----------------------------------------------------------------------
# route_global.tcl
# Top global route after the clock tree, judged per mode
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
source flow/fences.tcl
source flow/route_layers.tcl
load_stage cts

set reports $build/reports

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

set_global_routing_layers

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set start [clock seconds]
tee -file $reports/route_global.txt [list \
    global_route -allow_congestion -congestion_iterations 15 \
        -congestion_report_file $reports/route_congestion.rpt -verbose]
puts "route_global: global route in [expr {[clock seconds] - $start}] s"

# Congestion map, for scripts/congestion_map.py. The heat map fills only
# once it is drawn, so the picture is saved first.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1000 $build/route_congestion.png
gui::dump_heatmap Routing $reports/route_congestion.csv

# The routes before repair are kept, since the repair reroutes every net it
# buffers and took over 12 minutes a pass where overflow was left (run E0)
save_stage route_global_unrepaired
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# The repair reads global-route parasitics. Each repeater reroutes its
# nets at once, and with rip-up rounds each such reroute ran the maze
# router over the overflowed edges again: with 15 rounds no pass of
# repair_design ended in 12 minutes (run E0), with one round it was still
# in its first pass after 25 minutes (run E2). The reroutes during repair
# get none, which took repair_design through run E2's 71,235 nets in four
# minutes. The router's incremental reroute after legalising then spent
# over 15 minutes collecting the nets near each overflowed edge, so every
# net is routed again once the repaired cells are legal.
set start [clock seconds]
grt::set_congestion_iterations 0
grt::set_allow_congestion 1
estimate_parasitics -global_routing

# The constraints are read on the global-route wires, since the port
# budgets take the register nearest the mean arrival as their reference.
# They are the flow's, with scan enable and test mode free as in the
# placement and clock tree stages: under func's case analysis the repair
# skipped the scan enable nets, and 301 scan enable pins were over the
# slew limit on run E3's global routes.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -global_routing
report_design_area

# The cell list of the earlier stages is set again, since a database keeps
# none. Without it repair_design made delay cells the repeaters of the tile
# ring nets after the tile pins took their slew limit, 178 pins at up to
# 191 ps against 50.3 ps (run F1).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
repair_design
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 5 -setup_margin 5
legalize
# The second route names its own congestion report, since without one the
# router wrote the report under a garbled file name in the working folder
# (runs E3 and E4).
tee -file $reports/route_global_repaired.txt [list \
    global_route -allow_congestion -congestion_iterations 15 \
        -congestion_report_file $reports/route_congestion_repaired.rpt -verbose]
report_design_area

# The second route moved the scan enable nets, and 34 scan enable and data
# pins were over the slew limit after it (run E7), so their repair and a
# third route follow.
estimate_parasitics -global_routing
repair_design
legalize
tee -file $reports/route_global_repaired.txt -append [list \
    global_route -allow_congestion -congestion_iterations 15 \
        -congestion_report_file $reports/route_congestion_repaired.rpt -verbose]
puts "route_global: repair on global routes in [expr {[clock seconds] - $start}] s"
report_design_area

# ----------------------------------------------------------------------
# Overflow after repair
# ----------------------------------------------------------------------

set total [report_overflow $reports/route_global_overflow.txt]
puts "route_global: $total gcells over capacity after repair"

# ----------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------

# Each mode reads these parasitics in a session of its own
estimate_parasitics -global_routing -spef_file $build/route_global.spef

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas -ratio_margin 20 -iterations 5
check_placement -verbose
save_stage route_global

# ----------------------------------------------------------------------
# Hold repair on global routes
# ----------------------------------------------------------------------

# Hold is repaired again on the global routes, a sign-off mode a session,
# since the clock tree stage repairs it on estimated wires and 22 func
# endpoints missed by up to 31.1 ps at FF on run E7's global routes. Shift
# takes its fast corner alone, as in the clock tree stage, and func comes
# last so that its session writes the parasitics of both corners.
foreach {mode corners} {shift fast func {slow fast}} {
    exec env HNF_LEVEL=$level HNF_MODE=$mode HNF_CORNERS=$corners \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        -log $build/logs/route_global_hold_${mode}.log flow/route_global_hold.tcl > /dev/null
}

# Shift is reported a corner at a time, since its generated clocks take
# one corner's latency only with one corner loaded
foreach {mode corners} {func {slow fast} capture {slow fast} shift slow shift fast} {
    exec env HNF_LEVEL=$level HNF_MODE=$mode HNF_CORNERS=$corners \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        -log $build/logs/route_global_${mode}_[join $corners _].log flow/route_global_report.tcl > /dev/null
}
