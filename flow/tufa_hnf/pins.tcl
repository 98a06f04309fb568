# ----------------------------------------------------------------------
# pins.tcl
# Top pin sides and layers
# ----------------------------------------------------------------------

set block       [ord::get_db_block]
set die         [$block getDieArea]
set dbu         [$block getDbUnitsPerMicron]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_x      [expr {double([[$block getCoreArea] xMin]) / $dbu}]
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

# ----------------------------------------------------------------------
# Telemetry
# ----------------------------------------------------------------------

# Bit i runs straight from telem_in[i] on the north edge to telem_out[i]
# on the south edge, bit 0 westmost. Over the tile rows only M7 is free,
# and a route there cannot jog sideways, so the pins keep off the tracks
# that the M7 straps and their routing cells cover.
set telemetry_bits [llength [get_ports telem_in*]]
set strap_start    [expr {$core_x + $m7_strap_offset - $m7_strap_width / 2 - $m7_strap_margin}]
set strap_span     [expr {2 * $m7_strap_width + $m7_strap_spacing + 2 * $m7_strap_margin}]

# The bits also keep 4 um off the channels between tile columns, whose
# mouths the nets to the tiles' side pins fill. On run E0's clock tree
# database the global route alone overflowed 150 edges with the bits 2 um
# off the channels and none with them 4 um off.
set channels {}
foreach {west east} {1 2 3 4 5 6} {
    set left  [expr {[[[$block findInst u_tile$west] getBBox] xMax] / double($dbu)}]
    set right [expr {[[[$block findInst u_tile$east] getBBox] xMin] / double($dbu)}]
    lappend channels [list [expr {$left - $channel_keepout}] [expr {$right + $channel_keepout}]]
}

set free_tracks {}
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer $telemetry_layer]] getGridX] {
    set x [expr {double($track) / $dbu}]
    if {$x < $third_low + 1.0 || $x > $third_high - 1.0} continue
    set phase [expr {fmod($x - $strap_start + 100 * $m7_strap_pitch, $m7_strap_pitch)}]
    if {$phase < $strap_span} continue
    set in_channel 0
    foreach channel $channels {
        lassign $channel left right
        if {$x > $left && $x < $right} { set in_channel 1 }
    }
    if {$in_channel} continue
    lappend free_tracks $x
}
if {[llength $free_tracks] < 2 * $telemetry_bits} {
    error "[llength $free_tracks] free $telemetry_layer tracks for $telemetry_bits telemetry bits"
}

# Pin shapes at the layer's width, long enough for its minimum area
set layer      [[ord::get_db_tech] findLayer $telemetry_layer]
set pin_width  [expr {[$layer getWidth] / double($dbu)}]
set pin_length [expr {max(2 * $pin_width, ceil(1000 * [$layer getArea] / $pin_width) / 1000.0)}]
for {set bit 0} {$bit < $telemetry_bits} {incr bit} {
    set x [lindex $free_tracks [expr {int(($bit + 0.5) * [llength $free_tracks] / $telemetry_bits)}]]
    place_pin -pin_name telem_in\[$bit\] -layer $telemetry_layer -location [list $x $die_height] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    place_pin -pin_name telem_out\[$bit\] -layer $telemetry_layer -location [list $x 0] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}

# ----------------------------------------------------------------------
# Tile scan ports
# ----------------------------------------------------------------------

# Each tile's chains enter and leave at its side pins on its west edge, so
# their top ports stand on the south edge where the channel beside that
# edge meets it, and under the west margin for tiles 0 and 1. The north
# row's chains cross the spine in the same channel. From the middle
# channel's south mouth 211 scan nets filled the channel's south half, and
# the global route overflowed 121 gcells of M5 there (run E3's clock tree
# database, global route alone), so each channel takes only its own two
# tiles' chains.
# The pins are placed here, evenly on the south layer's tracks of each
# mouth, because the middle channel's mouth lies inside the span of the
# south ports below, and place_pins left ten of tiles 4 and 5's pins
# outside their interval there (PPL-0107).
set scan_layer  [[ord::get_db_tech] findLayer [lindex $south_layers 0]]
set scan_tracks [[$block findTrackGrid $scan_layer] getGridX]
set scan_width  [expr {[$scan_layer getWidth] / double($dbu)}]
set scan_length [expr {max(2 * $scan_width, ceil(1000 * [$scan_layer getArea] / $scan_width) / 1000.0)}]

set tile_scan_ports {}
for {set tile 0} {$tile < 8} {incr tile} {
    set names {}
    foreach port [get_ports {scan_in* scan_out*}] {
        regexp {\[([0-9]+)\]$} [get_name $port] -> chain
        if {$chain / 8 == $tile} { lappend names [get_name $port] }
    }
    set east [expr {[[[$block findInst u_tile$tile] getBBox] xMin] / double($dbu)}]
    if {$tile < 2} {
        set west $core_x
    } else {
        set west [expr {[[[$block findInst u_tile[expr {$tile - 2}]] getBBox] xMax] / double($dbu)}]
    }
    dict lappend mouths [list $west $east] {*}$names
    lappend tile_scan_ports {*}$names
}

dict for {mouth names} $mouths {
    lassign $mouth west east
    set names  [lsort -dictionary $names]
    set tracks {}
    foreach track $scan_tracks {
        set x [expr {double($track) / $dbu}]
        if {$x > $west + 0.5 && $x < $east - 0.5} { lappend tracks $x }
    }
    if {[llength $tracks] < 2 * [llength $names]} {
        error "[llength $tracks] [lindex $south_layers 0] tracks for [llength $names] scan pins at $west um"
    }
    for {set index 0} {$index < [llength $names]} {incr index} {
        set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / [llength $names])}]]
        place_pin -pin_name [lindex $names $index] -layer [lindex $south_layers 0] -location [list $x 0] \
            -pin_size [list $scan_width $scan_length] -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------
# Buses, ring, scan and clocks
# ----------------------------------------------------------------------

# Input bus west and output bus east, both within the spine
set_io_pin_constraint -pin_names [pin_names rx_*] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [pin_names tx_*] -region right:$spine_low-$spine_high

# Ring, the top's scan chains, test and clocks at the mouth of the middle
# channel, on M5, so that they reach the spine through the channel and
# leave M7 over the tiles to the telemetry bus
set south_ports {}
foreach name [pin_names {ring_* scan_* clk rst_n test_clk test_mode}] {
    if {$name ni $tile_scan_ports} { lappend south_ports $name }
}
set_io_pin_constraint \
    -pin_names $south_ports \
    -region bottom:[expr {$center - $south_span}]-[expr {$center + $south_span}]

place_pins -hor_layers $side_layers -ver_layers $south_layers -min_distance 0.128
