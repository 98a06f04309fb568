# ----------------------------------------------------------------------
# clocks.sdc
# Tile clocks, derates, modes and crossings
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Core and ring
if {$timing_mode ne "shift"} {
    create_clock -name core_clk -period 889.0  [get_ports clk]
    create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]
    set_clock_uncertainty -setup 26.7  [get_clocks core_clk]
    set_clock_uncertainty -setup 120.0 [get_clocks ring_clk]
}

# Shift
# The top delivers one pulse of its 833.3 ps test clock in every four to
# both clock ports of a tile, so the tile sees one clock on both ports.
if {$timing_mode eq "shift"} {
    create_clock -name shift_clk -period 3333.2 -waveform {0.0 416.65} [get_ports {clk ring_clk}]
    set_clock_uncertainty -setup 100.0 [get_clocks shift_clk]
}

set_clock_uncertainty -hold 8.0 [all_clocks]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable low selects D on every scan flop and leaves the clock gates
# to their functional enables; high selects SI and opens every gate.
switch $timing_mode {
    func    { set_case_analysis 0 [get_ports scan_en] }
    capture { set_case_analysis 0 [get_ports scan_en] }
    shift   { set_case_analysis 1 [get_ports scan_en] }
}

# ----------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------

# Ring and core clocks are asynchronous. Configuration crosses through a
# qualified shadow-to-active copy and the handshakes through two-flop
# synchronizers, so each path is bounded to one core period and its hold
# check is removed.
if {$timing_mode ne "shift"} {
    set_max_delay 889.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_max_delay 889.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
