# ----------------------------------------------------------------------
# pins.tcl
# Tile pin sides and layers
# ----------------------------------------------------------------------

# Window ports face the spine on the north edge of the unmirrored tile.
# The north row of the top is mirrored about the x axis, so there the
# same edge faces south, again toward the spine. Each input lane bit sits
# beside its rewritten bit.
set window_pins {}
foreach port [lsort -dictionary [get_ports win_data*]] {
    lappend window_pins [get_name $port]
    regsub {^win_data} [get_name $port] rw_data rewritten
    lappend window_pins $rewritten
}
foreach port [get_ports {win_valid* win_sop win_eop* win_empty* win_runt core_apply core_snapshot rw_valid rw_sop rw_eop rw_empty* rw_drop rw_slow rw_length* rw_length_check}] {
    lappend window_pins [get_name $port]
}

# Ring, scan, clocks and resets come in through the channels beside the
# tile, on its west edge.
set side_pins {}
foreach port [get_ports {clk rst_n ring_clk ring_rst_n scan_en scan_in* scan_out* ring_in_* ring_out_* ring_commit_end ring_snapshot_busy ring_node*}] {
    lappend side_pins [get_name $port]
}

set_io_pin_constraint -pin_names $window_pins -region top:*
set_io_pin_constraint -pin_names $side_pins   -region left:*
place_pins -hor_layers $side_layers -ver_layers $window_layers -min_distance 0.144
