# ----------------------------------------------------------------------
# floorplan.tcl
# Tile outline, rows and pins
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/hnf_tile/settings.tcl

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

read_physical
read_timing slow
read_verilog $build/1_synth.v
link_design hnf_tile
read_constraints flow

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Size the core for the netlist after the scan swap, with every DFFHQN
# counted at the area of its SDFH twin, since the swap adds about a
# quarter to each flop after the outline is fixed.
set db        [ord::get_db]
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFH$drive$flavor]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set row_height  0.27
set site_width  0.054
set core_area   [expr {$cell_area / $target_utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width  [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source flow/hnf_tile/pins.tcl

save_stage floorplan
