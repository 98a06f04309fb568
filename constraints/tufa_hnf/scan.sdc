# ----------------------------------------------------------------------
# scan.sdc
# Top scan port budgets
# ----------------------------------------------------------------------

# Tile t's chain c is on scan port 8t + c. The top's own chains follow
# from port 64, 13, 11, 10 and 10 of them for groups 0 to 3.
proc scan_group {port} {
    regexp {\[([0-9]+)\]$} [get_full_name $port] -> index
    if {$index < 64} { return [expr {$index / 16}] }
    set group 0
    foreach first {77 88 98} {
        if {$index >= $first} { incr group }
    }
    return $group
}

# Ports whose chain starts on a ring flop. The tile's stitching puts each
# shift group's ring flops first, and the chains that start on one are read
# from the setup arcs of the tile's timing view, since their count follows
# the tile's ring flops (chains 0 to 3 since the snapshot clear). The top's
# own chains are found from the ring registers' scan inputs, through any
# buffers, since the flow stitches them by location.
proc port_behind {pin} {
    for {set hop 0} {$hop < 8} {incr hop} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set ports [get_ports -quiet -of_objects $net]
        if {$ports ne ""} { return $ports }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} { return "" }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return ""
}

# Without the view, as in flat timing, each ring flop's scan input is
# traced back through buffers to the tile port that feeds it. The placed
# tile's view, which the top's early stages read, is written before the
# tile's chains are stitched, so its scan inputs carry no timing and no
# chain is taken as ring-first.
proc ring_first_chains {} {
    set chains {}
    set cell [lindex [get_lib_cells -quiet */hnf_tile] 0]
    if {$cell ne ""} {
        set timed 0
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            if {$from eq "NULL" || [$arc_set role] ne "setup"} continue
            if {![regexp {^scan_in\[([0-9]+)\]$} [[$arc_set to] name] -> chain]} continue
            incr timed
            if {[$from name] eq "ring_clk"} { lappend chains $chain }
        }
        if {$timed > 0 && [llength $chains] == 0} { error "scan.sdc: the tile's timing view has no scan input on ring_clk" }
        return [lsort -unique -integer $chains]
    }

    set tile_pins {}
    foreach pin [all_registers -clock ring_clk -data_pins] {
        if {[string match u_tile*/SI [get_full_name $pin]]} { lappend tile_pins $pin }
    }
    if {[llength $tile_pins] == 0} { return {} }
    foreach pin $tile_pins {
        for {set hop 0} {$hop < 8} {incr hop} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} break
            if {[regexp {^u_tile[0-9]+/scan_in\[([0-9]+)\]$} [get_full_name $net] -> chain]} {
                lappend chains $chain
                break
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} break
            set cell [get_cells -of_objects $driver]
            if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    if {[llength $chains] == 0} { error "scan.sdc: no tile scan input traced to a ring flop" }
    return [lsort -unique -integer $chains]
}

proc ring_first_ports {} {
    set found  {}
    set chains [ring_first_chains]
    foreach port [get_ports scan_in*] {
        regexp {\[([0-9]+)\]$} [get_full_name $port] -> index
        if {$index < 64 && $index % 8 in $chains} { lappend found [get_full_name $port] }
    }
    foreach pin [all_registers -clock ring_clk -data_pins] {
        if {![string match */SI [get_full_name $pin]]} continue
        set port [port_behind $pin]
        if {$port ne "" && [string match scan_in* [get_full_name $port]]} { lappend found [get_full_name $port] }
    }
    return $found
}

# ----------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------

# A scan controller on the test clock launches each group's bits after
# that group's pulse and samples its outputs before the next one, which
# leaves 40% of the shift period outside the block.
if {$timing_mode eq "shift"} {
    set shift_outside [expr {0.4 * 4 * [get_property [get_clocks test_clk] period]}]
    foreach group {0 1 2 3} {
        set group_edge [at_mean_arrival shift_clk$group]
        set group_inputs {}
        set group_outputs {}
        foreach port [get_ports scan_in*] {
            if {[scan_group $port] == $group} { lappend group_inputs $port }
        }
        foreach port [get_ports scan_out*] {
            if {[scan_group $port] == $group} { lappend group_outputs $port }
        }
        set_input_delay  {*}$group_edge -max $shift_outside $group_inputs
        set_input_delay  {*}$group_edge -min 0.0            $group_inputs
        set_output_delay {*}$group_edge -max $shift_outside $group_outputs
        set_output_delay {*}$group_edge -min 0.0            $group_outputs
    }

    set test_edge [at_mean_arrival test_clk]
    set test_outside [expr {0.4 * [get_property [get_clocks test_clk] period]}]
    set_output_delay {*}$test_edge -max $test_outside [get_ports scan_phase*]
    set_output_delay {*}$test_edge -min 0.0           [get_ports scan_phase*]
}

# ----------------------------------------------------------------------
# Functional clocks
# ----------------------------------------------------------------------

# Outside shift the chain ends carry functional flop outputs on the core
# clock, held to the same 40% of its period. The phase count is cleared
# there, and is held like them. The flow times no test clock, so it takes
# these budgets too.
if {$timing_mode in {func capture flow}} {
    set core_outside [expr {0.4 * [get_property [get_clocks core_clk] period]}]
    set ring_names  [ring_first_ports]
    set core_inputs {}
    set ring_inputs {}
    foreach port [get_ports scan_in*] {
        if {[get_full_name $port] in $ring_names} { lappend ring_inputs $port } else { lappend core_inputs $port }
    }
    set_input_delay  {*}$core_edge -max $core_outside $core_inputs
    set_input_delay  {*}$core_edge -min 0.0           $core_inputs
    set_input_delay  {*}$ring_edge -max $core_outside $ring_inputs
    set_input_delay  {*}$ring_edge -min 0.0           $ring_inputs
    set_output_delay {*}$core_edge -max $core_outside [get_ports {scan_out* scan_phase*}]
    set_output_delay {*}$core_edge -min 0.0           [get_ports {scan_out* scan_phase*}]
}

# Outside shift no scan flop or tile takes SI, since scan enable is low, and
# the scan controller launches scan_in and samples scan_out on the test clock
# alone (Tufa-HNF interface, section 7.2). Capture changes scan_out, which is
# sampled at the first shift pulse after scan enable rises with the clocks
# stopped. Setup to and from these ports is therefore not timed on the core
# clock in func and capture. Their hold checks stay.
if {$timing_mode in {func capture flow}} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to   [get_ports scan_out*]
}
