# ----------------------------------------------------------------------
# port_buffers.tcl
# Top port buffers held at the spine edge
# ----------------------------------------------------------------------

# The telemetry buffers stand in the spine's edge row under their pins, so
# that each port net crosses its tile row straight on M7 and the buffer
# drives the rest. In the telemetry fence at the spine's center the port
# nets were 130 um long, 237 of 512 telem_in inputs were over the 320 ps
# slew limit on global routes, and their jogs filled the strips between the
# die edge and the tile rows (run E2). The other ports of the north and
# south edges, and the tile scan ports beside the tile rows on the west
# edge, keep their buffers in the spine's edge row at the channel that
# they enter.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row        [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_origin [lindex [$row getOrigin] 1]
set spine_low  [[[$block findInst u_tile1] getBBox] yMax]
set spine_high [[[$block findInst u_tile0] getBBox] yMin]

# Channels between the tile columns and at the die's ends
set edges [list [[$block getCoreArea] xMin]]
foreach tile {1 3 5 7} {
    set tile_box [[$block findInst u_tile$tile] getBBox]
    lappend edges [$tile_box xMin] [$tile_box xMax]
}
lappend edges [[$block getCoreArea] xMax]
set channels {}
foreach {west east} $edges {
    lappend channels [expr {($west + $east) / 2}]
}

proc nearest_channel {x} {
    global channels
    set nearest [lindex $channels 0]
    foreach center $channels {
        if {abs($center - $x) < abs($nearest - $x)} { set nearest $center }
    }
    return $nearest
}

proc on_row {y} {
    global row_height row_origin
    return [expr {$row_origin + int(($y - $row_origin) / $row_height) * $row_height}]
}

set held_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set iterm  [lindex [$net getITerms] 0]
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] isBlock] || [$buffer getGroup] ne "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set name [$bterm getName]

    # Telemetry under its pin, other ports at their channel
    if {[string match telem_* $name]} {
        set x $pin_x
    } elseif {$pin_y < $spine_low || $pin_y > $spine_high} {
        set channel [nearest_channel $pin_x]
        set x [expr {$channel + ($pin_x - $channel) / 6}]
    } else {
        continue
    }
    if {$pin_y > $spine_high} {
        set y [on_row [expr {$spine_high - $row_height}]]
    } elseif {$pin_y < $spine_low} {
        set y [on_row [expr {$spine_low + $row_height - 1}]]
    } else {
        continue
    }
    set pin_box [$iterm getBBox]
    set offset  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [lindex [$buffer getLocation] 0]}]
    $buffer setLocation [expr {$x - $offset}] $y
    $buffer setPlacementStatus FIRM
    lappend held_buffers $buffer
}
puts "port_buffers: [llength $held_buffers] buffers held at the spine edge"
