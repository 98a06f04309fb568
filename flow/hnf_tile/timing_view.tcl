# ----------------------------------------------------------------------
# timing_view.tcl
# Tile Liberty timing model at one corner
# ----------------------------------------------------------------------

source flow/common.tcl
set corner  $::env(HNF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set source  $::env(HNF_VIEW_SOURCE)

# The placed abstract has a folder of its own, so that it never replaces
# the final views
set views [expr {$source eq "6_final" ? $build : "$build/abstract"}]
file mkdir $views

read_timing $corner
read_db $build/$source.odb
set_parasitics_estimate

# The view is written without a driving cell on the inputs, which the
# model would otherwise count into every arc.
set ::hnf_timing_view 1
# Budgets follow the built tree, so the final view reads the constraints
# on extracted wires and reads the wires again after the loads are set.
# Extraction alone annotates nothing in the timer (24,790 drivers were left
# without wires), so the wires pass through a SPEF.
if {$source eq "6_final"} {
    set ::clock_tree_built 1
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/hnf_tile_view_$process.spef
    read_spef $build/hnf_tile_view_$process.spef
    read_constraints flow
    read_spef $build/hnf_tile_view_$process.spef
    report_parasitic_annotation
} else {
    read_constraints flow
    estimate_parasitics -placement
}

write_timing_model -library_name hnf_tile_$process -cell_name hnf_tile $views/hnf_tile_$process.lib.tmp

# ----------------------------------------------------------------------
# Input slew limit
# ----------------------------------------------------------------------

# The model gives the input pins no slew limit, so the top could drive them
# at any slew and still pass. Each data input is held to the largest slew
# that the tile's inputs take at this corner from the sign-off port driver.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set input_slew  0.0
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    set input_slew [expr {max($input_slew, [get_property $port slew_max])}]
    lappend data_inputs [get_full_name $port]
}
set clock_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $data_inputs} { lappend clock_ports [get_full_name $port] }
}
set input_slew [format %.1f [expr {ceil(10.0 * $input_slew) / 10.0}]]
if {$input_slew <= 0.0 || [sta::unit_scale_abbreviation time] ne "p"} {
    error "timing view: input slew $input_slew [sta::unit_scale_abbreviation time]s"
}
puts "input slew limit $input_slew ps on [llength $data_inputs] inputs, clock ports $clock_ports"

# Write the limit into each data input's pin or bus group
set file  [open $views/hnf_tile_$process.lib.tmp]
set lines [split [read $file] "\n"]
close $file
set output  {}
set group   ""
set limited 0
foreach line $lines {
    regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group
    lappend output $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
        if {$group ni $clock_ports} {
            lappend output "${indent}max_transition : $input_slew;"
            incr limited
        }
    }
}
if {$limited == 0} { error "timing view: no input pin took the slew limit" }
puts "input slew limit written to $limited pin and bus groups"
set file [open $views/hnf_tile_$process.lib.tmp w]
puts -nonewline $file [join $output "\n"]
close $file
file rename -force $views/hnf_tile_$process.lib.tmp $views/hnf_tile_$process.lib
