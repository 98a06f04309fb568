# ----------------------------------------------------------------------
# clocks.sdc
# Top clocks, shift phases, derates, modes and crossings
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Core and ring clocks
# ----------------------------------------------------------------------

if {$timing_mode ne "shift"} {
    create_clock -name core_clk -period 889.0  [get_ports clk]
    create_clock -name ring_clk -period 4000.0 [get_ports ring_clk]
    set_clock_uncertainty -setup 26.7  [get_clocks core_clk]
    set_clock_uncertainty -setup 120.0 [get_clocks ring_clk]
}

# ----------------------------------------------------------------------
# Test clock and shift phases
# ----------------------------------------------------------------------

# In shift the root muxes pass the test clock into both trunks, and phase
# g is the test clock passed by the leaf gates of group g while the count
# is g, one pulse in every four. Each phase clock is generated on the
# outputs of its group's leaf gates, found by the group index in their
# names, with copies that the clock tree stage makes included. The source
# is the test clock port, so that each leaf's latency is traced through
# the trunk, and the leaf latch that holds the enable stays on test_clk.
if {$timing_mode eq "shift"} {
    create_clock -name test_clk -period 833.3 [get_ports test_clk]
    set_clock_uncertainty -setup 25.0 [get_clocks test_clk]

    set phase_outputs [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach gate [get_cells -filter "ref_name =~ AND2*" *u_*_gate.u_and*] {
        if {![regexp {^g_group\\?\[([0-3])\\?\]} [get_full_name $gate] -> phase]} {
            error "leaf gate [get_full_name $gate] names no group"
        }
        dict lappend phase_outputs $phase [get_pins -of_objects $gate -filter "direction == output"]
    }
    dict for {phase outputs} $phase_outputs {
        set edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 2}] [expr {2 * $phase + 9}]]

        # Phase clock on the outputs of the group's leaf gates
        create_generated_clock -name shift_clk$phase -source [get_ports test_clk] -master_clock test_clk \
            -edges $edges $outputs
        set_clock_uncertainty -setup 100.0 [get_clocks shift_clk$phase]
    }
}

set_clock_uncertainty -hold 8.0 [all_clocks]

# ----------------------------------------------------------------------
# Leaf clock gates
# ----------------------------------------------------------------------

# OpenSTA traces a generated clock's source latency through sequential
# arcs too, and took the path through the phase counter and each leaf
# latch into the AND gate's enable, 600 to 1,000 ps later than the trunk.
# The latch arcs to Q are disabled in every sign-off mode, so that the
# phase clocks follow the trunk alone. In func and capture the enable is
# held at 1 and the latch output never changes, and those arcs only
# carried data arrivals into the clock network. Each latch drives only
# its own AND gate and shares its clock net, so its output changes only
# while the gate's clock is low (scripts/leaf_gates.tcl). The counter to
# latch paths stay timed at the latches' D pins.
if {$timing_mode ne "flow"} {
    set leaf_latches [get_cells -filter "ref_name =~ DLL*" *u_*_gate.u_latch*]

    # Leaf latch clock to output, for the phase clocks' latency
    set_disable_timing -from CLK -to Q $leaf_latches

    # Leaf latch data to output, for the phase clocks' latency
    set_disable_timing -from D -to Q $leaf_latches
}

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

# Test mode with scan enable selects the test clock at the root muxes,
# the phase enables at the leaf gates and SI at every scan flop. Outside
# shift the test clock is stopped low.
switch $timing_mode {
    func {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_clk]
    }
    capture {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_clk]
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
}

# The flow times the functional clocks with test mode free. The select of
# each root mux then meets the functional clock at the mux, but it changes
# only while every clock is stopped, so no gating check is inferred there.
if {$timing_mode eq "flow"} {
    set_disable_inferred_clock_gating [get_cells -filter "ref_name =~ AO22*" *u_*_root_mux.u_mux]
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

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Both resets are asynchronous pins that reach only the first stage of
# their synchronizers. The bound keeps the pins' wires short, and the hold
# check is removed because the arrival is unrelated to any clock edge.
set_max_delay 889.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------
# Paths between shift groups
# ----------------------------------------------------------------------

# No chain crosses between groups and each group's scan ports are timed on
# its own phase, so every path from one shift clock to another ends at the
# D pin of a scan flop, at a tile's functional input (a D pin inside the
# tile) or at a clock gate's enable, which SE holds open. The ASAP7 scan
# flop keeps an unconditioned setup and hold check on D beside those
# conditioned on SE low, so such a functional path would be timed at one
# shift phase, 833 ps. In shift every scan flop takes SI, and the shift
# simulation loads and unloads every chain with the phases staggered. The
# paths are named by clock alone, because a list of every D pin in a
# -through made OpenSTA sort 15,000 pins for each path tag it printed.
if {$timing_mode eq "shift"} {
    foreach launch {0 1 2 3} {
        foreach capture {0 1 2 3} {
            if {$launch == $capture} continue
            set_false_path -from [get_clocks shift_clk$launch] -to [get_clocks shift_clk$capture]
        }
    }
}
