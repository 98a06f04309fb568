# ----------------------------------------------------------------------
# pins.tcl
# Top pin sides and layers
# ----------------------------------------------------------------------

set die         [[ord::get_db_block] getDieArea]
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set spine_low   [expr {($die_height - $spine_height) / 2}]
set spine_high  [expr {($die_height + $spine_height) / 2}]
set third_low   [expr {$die_width / 3}]
set third_high  [expr {2 * $die_width / 3}]
set center      [expr {$die_width / 2}]

proc pin_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# Input bus west and output bus east, both within the spine
set_io_pin_constraint -pin_names [pin_names rx_*] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [pin_names tx_*] -region right:$spine_low-$spine_high

# Telemetry crosses north to south within the middle third
set_io_pin_constraint -pin_names [pin_names telem_in*]  -region top:$third_low-$third_high
set_io_pin_constraint -pin_names [pin_names telem_out*] -region bottom:$third_low-$third_high

# Ring, scan, test and clocks at the south center, below the clock root
set_io_pin_constraint \
    -pin_names [pin_names {ring_* scan_* clk rst_n test_clk test_mode}] \
    -region bottom:[expr {$center - 40}]-[expr {$center + 40}]

place_pins -hor_layers $side_layers -ver_layers $window_layers -min_distance 0.128
