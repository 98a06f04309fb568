# ----------------------------------------------------------------------
# route_global_report.tcl
# Timing of one mode on global-route parasitics
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
set corners [expr {[info exists ::env(HNF_CORNERS)] ? $::env(HNF_CORNERS) : {slow fast}}]
read_timing $corners
read_db $build/route_global.odb
set_parasitics_estimate
set mode $::env(HNF_MODE)

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the constraints are
# read on the global-route wires, as sign-off reads them on extracted ones.
# Read before the wires, they took a reference register that the wires
# made 44 ps later than the mean (run E3, telem_in setup). The SPEF is read
# again after them, as in the ECO stage.
proc read_route_parasitics {} {
    global build corners
    foreach corner $corners {
        set files [glob -nocomplain $build/route_global*$corner*.spef]
        if {[llength $files] != 1} {
            error "route_global_report: expected one SPEF for corner $corner, found [llength $files]"
        }
        read_spef -corner $corner [lindex $files 0]
    }
}
read_route_parasitics
set ::clock_tree_built 1
read_constraints $mode
read_route_parasitics

# As in hold repair, scan enable is freed in shift so that the clock
# gates pass the shift clocks.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# A session of one corner writes its own summary, setup at slow and hold
# at fast
set suffix [expr {[llength $corners] == 1 ? "_$corners" : ""}]
set report [open $build/reports/route_global_$mode$suffix.txt w]
if {"slow" in $corners} {
    set slow [sta::find_scene slow]
    puts $report [format "setup_wns_ps_slow  %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
    puts $report [format "setup_tns_ps_slow  %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
    puts $report [format "setup_violators    %d" [sta::endpoint_violation_count max]]
    report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $build/reports/route_global_${mode}_setup.txt
}
if {"fast" in $corners} {
    set fast [sta::find_scene fast]
    puts $report [format "hold_wns_ps_fast   %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
    puts $report [format "hold_tns_ps_fast   %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
    puts $report [format "hold_violators     %d" [sta::endpoint_violation_count min]]
    report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
        -digits 1 > $build/reports/route_global_${mode}_hold.txt
}
puts $report [format "slew_violators     %d" [sta::max_slew_violation_count]]
puts $report [format "cap_violators      %d" [sta::max_capacitance_violation_count]]
close $report
