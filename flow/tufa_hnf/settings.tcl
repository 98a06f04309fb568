# ----------------------------------------------------------------------
# settings.tcl
# Top floorplan and routing settings
# ----------------------------------------------------------------------

set channel_width      8.0
set spine_height       142.0
set end_margin         10.5
set edge_margin        5.0
set core_margin        0.54
set min_routing_layer  M2
set max_routing_layer  M7
set clock_layers       M4-M7
set clock_wire_layer   M5
set mux_bin_width      60.0
set min_bin_sinks      16
set side_layers        {M4 M6}
set window_layers      {M5 M7}
set south_layers       {M5}
set south_span         24.0
set telemetry_layer    M7
set channel_keepout    4.0
set routability_driven 0
set place_density      0.55
set fence_density      0.5
set east_growth        1.25
set east_density       0.35
set max_displacement   {60 70}
set tie_separation     1.0
set bump_pitch         50.0

# Top scan chains of shift groups 0 to 3, as in the RTL package
set group_scan_chains  {13 11 10 10}

# M7 straps, shared by the grid and the telemetry pins that avoid them
set m7_strap_width     0.544
set m7_strap_spacing   0.5
set m7_strap_pitch     10.8
set m7_strap_offset    2.0
set m7_strap_margin    0.6

# Global route derating by layer. Pin access in the spine crowds M2 and M3,
# and with all five layers derated by 0.3 the layer assignment overflowed
# M4 and M6 in the strips between the die edge and the tile rows, where
# the telemetry jogs and the ring nets between columns run (run E1's clock
# tree database, global route alone: 463 overflowed edges, 112 with these).
# M5 stays at 0.3: at 0.15 the stage's first route overflowed 208 edges
# against 113 (runs E4 and E3), though the global route alone had read 58
# against 219.
set groute_adjustment        0.3
set groute_layer_adjustments {M2 0.5 M3 0.4 M4 0.15 M6 0.15}
set groute_iterations  5
