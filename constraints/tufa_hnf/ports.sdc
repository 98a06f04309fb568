# ----------------------------------------------------------------------
# ports.sdc
# Top port drivers, loads and budgets
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# The buses see the abutting blocks' 3 fF only in functional operation.
# In shift the tester's 5 fF applies to every port.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [get_ports *]
if {$timing_mode ne "shift"} {
    set_load 3.0 [get_ports {rx_* tx_* telem_in* telem_out*}]
}

source /opt/signoff/sdc.tcl

# Bit k of a segmented bus belongs to segment k / width, and segments 2g
# and 2g+1 to shift group g.
proc ports_of_group {pattern segment_bits group} {
    set found {}
    foreach port [get_ports $pattern] {
        regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit
        if {$bit / $segment_bits / 2 == $group} { lappend found $port }
    }
    return $found
}

# ----------------------------------------------------------------------
# Functional clocks
# ----------------------------------------------------------------------

if {$timing_mode ne "shift"} {
    set core_edge [at_mean_arrival core_clk]
    set ring_edge [at_mean_arrival ring_clk]

    # Input bus
    set_input_delay  {*}$core_edge -max 400.0 [get_ports rx_*]
    set_input_delay  {*}$core_edge -min 0.0   [get_ports rx_*]

    # Output bus
    set_output_delay {*}$core_edge -max 445.0 [get_ports tx_*]
    set_output_delay {*}$core_edge -min 0.0   [get_ports tx_*]

    # Telemetry
    set_input_delay  {*}$core_edge -max 445.0 [get_ports telem_in*]
    set_input_delay  {*}$core_edge -min 0.0   [get_ports telem_in*]
    set_output_delay {*}$core_edge -max 445.0 [get_ports telem_out*]
    set_output_delay {*}$core_edge -min 0.0   [get_ports telem_out*]

    # Register ring
    set_input_delay  {*}$ring_edge -max 1600.0 [get_ports ring_in_*]
    set_input_delay  {*}$ring_edge -min 0.0    [get_ports ring_in_*]
    set_output_delay {*}$ring_edge -max 1600.0 [get_ports ring_out_*]
    set_output_delay {*}$ring_edge -min 0.0    [get_ports ring_out_*]
}

# ----------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------

# In shift the functional ports are held like the scan ports, 40% of the
# shift period outside, against the phase of the group that samples them.
# The ring enters and leaves through group 0.
if {$timing_mode eq "shift"} {
    set shift_outside [expr {0.4 * 4 * [get_property [get_clocks test_clk] period]}]

    foreach group {0 1 2 3} {
        set group_edge [at_mean_arrival shift_clk$group]
        set group_inputs [concat \
            [ports_of_group rx_data*  128 $group] [ports_of_group rx_valid* 1 $group] \
            [ports_of_group rx_sop*   1   $group] [ports_of_group rx_eop*   1 $group] \
            [ports_of_group rx_empty* 4   $group] [ports_of_group telem_in* 64 $group]]
        set group_outputs [concat \
            [ports_of_group tx_data*  128 $group] [ports_of_group tx_valid* 1 $group] \
            [ports_of_group tx_sop*   1   $group] [ports_of_group tx_eop*   1 $group] \
            [ports_of_group tx_empty* 4   $group] [ports_of_group tx_slow*  1 $group] \
            [ports_of_group tx_error* 1   $group] [ports_of_group telem_out* 64 $group]]
        if {$group == 0} {
            lappend group_inputs  {*}[get_ports ring_in_*]
            lappend group_outputs {*}[get_ports ring_out_*]
        }
        set_input_delay  {*}$group_edge -max $shift_outside $group_inputs
        set_input_delay  {*}$group_edge -min 0.0            $group_inputs
        set_output_delay {*}$group_edge -max $shift_outside $group_outputs
        set_output_delay {*}$group_edge -min 0.0            $group_outputs
    }
}

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------

# The flow leaves test mode and scan enable free so that repair sees both
# the D and the SI paths of every scan flop. The sign-off modes hold them
# by case analysis.
if {$timing_mode eq "flow"} {
    set_input_delay {*}$core_edge -max [expr {0.4 * 889.0}] [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_edge -min 0.0                  [get_ports {test_mode scan_en}]

    # Both change only while the clocks are stopped, at least four core
    # periods ahead of the next edge.
    set_multicycle_path -setup 4 -from [get_ports {test_mode scan_en}]
    set_multicycle_path -hold  3 -from [get_ports {test_mode scan_en}]

    # The bound on core to ring crossings would cut those four periods to
    # one at the ring flops, though the enable is as static there, so the
    # flow leaves those pins to slew repair alone.
    set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks ring_clk]
}
