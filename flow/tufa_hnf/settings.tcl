# ----------------------------------------------------------------------
# settings.tcl
# Top floorplan and routing settings
# ----------------------------------------------------------------------

set channel_width      8.0
set spine_height       100.0
set end_margin         10.5
set edge_margin        5.0
set core_margin        0.54
set min_routing_layer  M2
set max_routing_layer  M7
set side_layers        {M4 M6}
set window_layers      {M5 M7}
set routability_driven 0
set place_density      0.55
set fence_density      0.5
set bump_pitch         50.0
