# ----------------------------------------------------------------------
# report.tcl
# Placed timing, size, threshold mix and congestion
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
load_stage placed
set mode [expr {[info exists ::env(HNF_MODE)] ? $::env(HNF_MODE) : "func"}]
read_constraints $mode
estimate_parasitics -placement

set reports $build/reports
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# Setup at the slow corner and hold at both, with ideal clocks
proc slack {scene min_max} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}
set setup_wns [slack slow max]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold_slow [slack slow min]
set hold_fast [slack fast min]

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/${mode}_setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $reports/${mode}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_electrical.txt
check_setup -verbose > $reports/${mode}_check_setup.txt

# ----------------------------------------------------------------------
# Size and threshold mix
# ----------------------------------------------------------------------

set cells      0
set flops      0
set slvt       0
set cell_area  0.0
set tap_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDFH|DFFHQN|DFFHQ|DFFL)} [$master getName]]} { incr flops }
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core        [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
set slvt_share  [expr {100.0 * $slvt / $cells}]

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set summary_file [expr {$mode eq "func" ? "summary.txt" : "summary_$mode.txt"}]
set summary [open $reports/$summary_file w]
puts $summary [format "mode                 %s" $mode]
puts $summary [format "setup_wns_ps          %.1f" $setup_wns]
puts $summary [format "setup_tns_ps          %.1f" $setup_tns]
puts $summary [format "hold_wns_slow_ps      %.1f" $hold_slow]
puts $summary [format "hold_wns_fast_ps      %.1f" $hold_fast]
puts $summary [format "cells                 %d" $cells]
puts $summary [format "flops                 %d" $flops]
puts $summary [format "cell_area_um2         %.1f" $cell_area]
puts $summary [format "core_area_um2         %.1f" $core_area]
puts $summary [format "utilization_pct       %.2f" $utilization]
puts $summary [format "slvt_cells            %d" $slvt]
puts $summary [format "slvt_share_pct        %.2f" $slvt_share]
close $summary
puts [exec cat $reports/$summary_file]

# ----------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------

# Only the functional report routes. Five rip-up rounds show where the
# overflow stands; each takes about two minutes on the top, against the
# router's default of fifty. A level with a global route stage of its own
# is routed there.
if {$mode eq "func" && ![info exists groute_iterations]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
    global_route -allow_congestion -congestion_iterations 5 \
        -congestion_report_file $reports/congestion.rpt -verbose
}

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

if {$mode eq "func"} {
    save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $build/layout.png
}
