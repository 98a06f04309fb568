# ----------------------------------------------------------------------
# mode_sdc.tcl
# One mode's constraints written as a self-contained SDC
# ----------------------------------------------------------------------

source flow/common.tcl
set mode    $::env(HNF_MODE)
set handoff $::env(HNF_HANDOFF)/$level
set sdc     $handoff/${level}_$mode.sdc
file mkdir $handoff

read_timing {slow typical fast}
read_db $build/6_final.odb
foreach {corner process} {slow SS typical TT fast FF} {
    read_spef -corner $corner $build/${level}_$process.spef
}

proc print_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    puts [format "%s %s %.3f %.3f" $label $::mode $setup $hold]
}

# ----------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------

# The written file is read alone in a fresh session, with none of the
# repository's procs, and must time the layout exactly as its source did.
if {[info exists ::env(HNF_SDC_READ_BACK)]} {
    read_sdc $::env(HNF_SDC_READ_BACK)
    print_slack "SLACK written"
    exit 0
}

# ----------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------

# The mode is read as sign-off reads it, from the repository's root on the
# final layout with its parasitics and the clock trees built, so that each
# port budget takes the register nearest the mean clock arrival as its
# reference pin. With all three corners loaded, that register is the one
# nearest the mean at every corner.
set ::clock_skew_procs_only 1
source scripts/clock_skew.tcl
set ::clock_tree_built 1
read_mode_constraints constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
print_slack "SLACK source"

write_sdc -no_timestamp -digits 6 $sdc.body

set file [open $sdc.tmp w]
puts $file "# $level, mode $mode"
puts $file "#"
puts $file "# Written by OpenSTA's write_sdc after constraints/$level/$mode.sdc was"
puts $file "# read on the final layout, with the clock trees built and parasitics"
puts $file "# extracted at SS, TT and FF. Loops, procs and port groups are expanded"
puts $file "# into plain commands on named objects, and every port budget carries the"
puts $file "# register clock pin nearest the mean arrival as its reference pin. The"
puts $file "# file needs only the ASAP7 libraries and the netlist of the same layout."
puts $file ""
puts $file "set_units -time ps -capacitance fF"
puts $file ""
set body [open $sdc.body]
fcopy $body $file
close $body
close $file
file delete $sdc.body

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

set status [catch {exec env HNF_LEVEL=$level HNF_MODE=$mode HNF_SDC_READ_BACK=$sdc.tmp \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    -log $build/logs/mode_sdc_${mode}_read_back.log [info script] 2>@1} output]
if {$status || ![regexp -line {^SLACK written \S+ (\S+) (\S+)$} $output -> setup hold]} {
    error "mode_sdc: $sdc was not read back: [lindex [split [string trim $output] \n] end]"
}
lassign [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
              [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] source_setup source_hold
if {abs($setup - $source_setup) > 0.001 || abs($hold - $source_hold) > 0.001} {
    error [format "mode_sdc: %s times setup %.3f ps and hold %.3f ps, its source %.3f ps and %.3f ps" \
        $sdc $setup $hold $source_setup $source_hold]
}
file rename -force $sdc.tmp $sdc
puts [format "mode_sdc: %s reads back alone, setup %.3f ps at SS, hold %.3f ps at FF" $sdc $setup $hold]
