# ----------------------------------------------------------------------
# synth_report.tcl
# Cell, flop and threshold counts of a synthesized netlist
# ----------------------------------------------------------------------

source flow/common.tcl
read_physical
read_timing slow
read_verilog $build/1_synth.v
link_design $level

set cells 0
set flops 0
set gates 0
set slvt  0
set area  0.0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {$master eq "hnf_tile"} continue
    incr cells
    set area [expr {$area + [get_property [get_lib_cells */$master] area]}]
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    if {[string match ICG* $master]} { incr gates }
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}

set summary [open $build/reports/synth.txt w]
puts $summary [format "cells            %d" $cells]
puts $summary [format "flops            %d" $flops]
puts $summary [format "clock_gates      %d" $gates]
puts $summary [format "cell_area_um2    %.1f" $area]
puts $summary [format "slvt_cells       %d" $slvt]
puts $summary [format "slvt_share_pct   %.2f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $build/reports/synth.txt]
