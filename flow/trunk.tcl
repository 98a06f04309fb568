# ----------------------------------------------------------------------
# trunk.tcl
# Top clock trunks, built, placed and balanced by script
# ----------------------------------------------------------------------

# The tree builder gave the top nine buffer levels and up to nine delay
# buffers between the root mux and the leaf gates, and clocked the top's
# registers 811 to 930 ps after the clock pin (run top-one-trunk T3). The
# trunks are therefore built here as H-trees over the spine, the tree
# builder builds only the trees below the leaf gates, and each gate is
# then brought to one common arrival by delay buffers at its input.

set trunk_buffer  BUFx12_ASAP7_75t_L
set trunk_root    BUFx16f_ASAP7_75t_L
set port_buffer   BUFx12_ASAP7_75t_L
set delay_cells   {HB4xp67_ASAP7_75t_L 80.0 HB2xp67_ASAP7_75t_L 50.0 BUFx2_ASAP7_75t_L 30.0}
set balance_slack 8.0
set balance_share 0.8

set south_box    [[$block findInst u_tile1] getBBox]
set north_box    [[$block findInst u_tile0] getBBox]
set spine_left   [[[$block findInst u_tile0] getBBox] xMin]
set spine_right  [[[$block findInst u_tile6] getBBox] xMax]
set spine_bottom [$south_box yMax]
set spine_top    [$north_box yMin]
set center_x     [expr {($spine_left + $spine_right) / 2}]
set center_y     [expr {($spine_bottom + $spine_top) / 2}]
set quarter_x    [expr {($spine_right - $spine_left) / 4}]
set quarter_y    [expr {($spine_top - $spine_bottom) / 4}]

proc trunk_cell {name master x y input_net} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Gate and latch of a leaf clock gate copy
proc gate_latch {gate} {
    global block
    regexp {^(.*)\.u_and(_copy[0-9]+)?$} [$gate getName] -> scope copy
    return [$block findInst $scope.u_latch$copy]
}

proc gate_inputs {gate} {
    return [list [$gate findITerm A] [[gate_latch $gate] findITerm CLK]]
}

proc move_pins {pins net} {
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
}

# Delay cells ahead of a set of pins, largest first. Each step is a little
# over the cell's delay, so that a pass falls short and later passes add.
proc insert_delay {pins amount x y} {
    global delay_cells dbu
    set cells {}
    foreach {master step} $delay_cells {
        while {$amount >= $step} {
            lappend cells $master
            set amount [expr {$amount - $step}]
        }
    }
    if {![llength $cells]} { lappend cells [lindex $delay_cells end-1] }
    foreach master $cells {
        set name "trunk_delay_$::trunk_delays"
        incr ::trunk_delays
        move_pins $pins [trunk_cell $name $master [expr {$x - 1.5 * $dbu}] $y [[lindex $pins 0] getNet]]
    }
    return [llength $cells]
}

# ----------------------------------------------------------------------
# Trunk build
# ----------------------------------------------------------------------

proc build_trunks {} {
    global block dbu trunk_buffer trunk_root port_buffer center_x center_y quarter_x quarter_y spine_bottom
    set ::trunk_gates   {}
    set ::trunk_others  {}
    set ::trunk_roots   {}
    set ::trunk_delays  0

    # The clock ports lie on the south edge, below a tile. Each drives a
    # buffer where the channel between tiles 3 and 5 meets the spine, since
    # the tester's driver would otherwise drive the wire up to the spine
    # center itself. Buffers in the channel mouth at the die edge took
    # routing from the telemetry nets there (run D3).
    set channel_left  [[[$block findInst u_tile3] getBBox] xMax]
    set channel_right [[[$block findInst u_tile5] getBBox] xMin]
    foreach port {clk ring_clk test_clk} offset {0.0 2.0 4.0} {
        set net [[$block findBTerm $port] getNet]
        set sinks {}
        foreach iterm [$net getITerms] { lappend sinks $iterm }
        set x [expr {($channel_left + $channel_right) / 2 - 3.0 * $dbu + $offset * $dbu}]
        set y [expr {$spine_bottom + 1.0 * $dbu}]
        set buffered [odb::dbNet_create $block ${port}_buffered]
        $buffered setSigType CLOCK
        move_pins $sinks $buffered
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${port}_port_buffer]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $buffered
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }

    foreach kind {core ring} offset {-3.0 3.0} {
        set mux      [$block findInst u_test_clocks.u_${kind}_root_mux.u_mux]
        set root_net [[$mux findITerm Y] getNet]

        # Sinks of the old trunk net
        set gates {}
        foreach iterm [$root_net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $mux} continue
            set name [$inst getName]
            if {[regexp {\.u_(core|ring)_gate\.u_and(_copy[0-9]+)?$} $name]} {
                lappend gates $inst
            } elseif {![regexp {\.u_(core|ring)_gate\.u_latch(_copy[0-9]+)?$} $name]} {
                lappend ::trunk_others $iterm
            }
            $iterm disconnect
        }
        [$mux findITerm Y] connect $root_net

        # Root mux beside the first buffers at the spine center. The tiles
        # have a root of their own, since they add their own insertion.
        set x0 [expr {$center_x + $offset * $dbu}]
        if {[$mux getGroup] ne "NULL"} { [$mux getGroup] removeInst $mux }
        $mux setLocation [expr {round($x0 - 2.0 * $dbu)}] [expr {round($center_y)}]
        $mux setPlacementStatus PLACED
        set level0 [trunk_cell ${kind}_trunk_root $trunk_root $x0 $center_y $root_net]
        set tile_root [trunk_cell ${kind}_trunk_tile_root $trunk_root $x0 [expr {$center_y + 1.08 * $dbu}] $root_net]
        set tile_halves {}
        foreach side {-1 1} {
            set x [expr {$x0 + $side * $quarter_x}]
            lappend tile_halves [trunk_cell ${kind}_trunk_tile_half_[expr {($side + 1) / 2}] $trunk_root $x [expr {$center_y + 1.08 * $dbu}] $tile_root]
        }
        dict set ::trunk_roots $kind [list [[$block findInst ${kind}_trunk_root] findITerm A] [[$block findInst ${kind}_trunk_tile_root] findITerm A] $x0 $center_y]

        # Halves, quarters and sixteenths of the spine
        set leaves {}
        foreach side1 {-1 1} {
            set x1 [expr {$x0 + $side1 * $quarter_x}]
            set net1 [trunk_cell ${kind}_trunk_1_[expr {($side1 + 1) / 2}] $trunk_buffer $x1 $center_y $level0]
            foreach side2 {-1 1} {
                set x2 [expr {$x1 + $side2 * $quarter_x / 2}]
                set name2 ${kind}_trunk_2_[llength $leaves]
                set net2 [trunk_cell $name2 $trunk_buffer $x2 $center_y $net1]
                foreach side3 {-1 1} {
                    foreach side4 {-1 1} {
                        set x3 [expr {$x2 + $side3 * $quarter_x / 4}]
                        set y3 [expr {$center_y + $side4 * $quarter_y}]
                        set name3 ${kind}_trunk_3_[llength $leaves]
                        lappend leaves [list $x3 $y3 [trunk_cell $name3 $trunk_buffer $x3 $y3 $net2]]
                    }
                }
            }
        }

        # One tap per tile column, in the spine, drives the column's two
        # tile gates
        set taps [dict create]
        foreach gate $gates {
            if {![regexp {g_tile\\?\[([0-9])\\?\]} [$gate getName] -> tile]} continue
            set column [expr {$tile / 2}]
            if {![dict exists $taps $column]} {
                set pin_box [[[$block findInst u_tile$tile] findITerm [expr {$kind eq "core" ? "clk" : "ring_clk"}]] getBBox]
                set x [expr {[$pin_box xMin] + ($kind eq "core" ? 1.0 : 4.0) * $dbu}]
                set half [lindex $tile_halves [expr {$x < $center_x ? 0 : 1}]]
                dict set taps $column [trunk_cell ${kind}_trunk_tile_$column $trunk_buffer $x $center_y $half]
            }
            move_pins [gate_inputs $gate] [dict get $taps $column]
            lappend ::trunk_gates $gate
        }

        # Cluster gates hang on the nearest leaf buffer
        foreach gate $gates {
            if {[regexp {g_tile\\?\[} [$gate getName]]} continue
            lassign [$gate getLocation] x y
            set nearest ""
            foreach leaf $leaves {
                lassign $leaf leaf_x leaf_y leaf_net
                set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$nearest eq "" || $gap < $distance} {
                    set nearest  $leaf_net
                    set distance $gap
                }
            }
            move_pins [gate_inputs $gate] $nearest
            lappend ::trunk_gates $gate
        }
    }

    foreach inst [$block getInsts] {
        if {[regexp {^(core|ring)_trunk_} [$inst getName]]} { lappend ::trunk_buffers [$inst getName] }
    }
    puts "cts: [llength $::trunk_gates] leaf gates on [llength [lsort -unique $::trunk_buffers]] trunk buffers"
}

# ----------------------------------------------------------------------
# Trunk balance
# ----------------------------------------------------------------------

# Insertion of a tile below its clock pin, from the tile's slow view
proc tile_insertion {pin} {
    global tile_views
    set text [read [set file [open $tile_views/hnf_tile_SS.lib]]]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    set start [string first "max_clock_tree_path" $text $start]
    regexp -start $start {values\("([0-9.]+)"\)} $text -> rise
    return $rise
}

# Registers and tile pins below a gate, through buffers, inverters and
# clock gates
proc gate_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } elseif {[regexp {^ICG} $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

proc pin_arrival {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock slow]} { error "cts: no $clock arrival at [get_full_name $pin]" }
    return [sta::time_sta_ui [dict get $found $clock slow]]
}

# Latency from each gate's input to the mean of its registers, or for a
# tile gate to the tile's flops
proc gate_latencies {} {
    global block
    set register_arrival [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {![dict exists $corners slow]} continue
            dict set register_arrival $clock [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    # Bracketed names are globbed by get_pins, so gate inputs are found
    # by pattern and matched by name
    set gate_inputs [dict create]
    foreach pin [get_pins -of_objects [get_cells *u_*_gate.u_and*] -filter "name == A"] {
        dict set gate_inputs [string map {\\ {}} [get_full_name $pin]] $pin
    }
    set latencies [dict create]
    foreach gate $::trunk_gates {
        set clock [expr {[regexp {u_ring_gate} [$gate getName]] ? "ring_clk" : "core_clk"}]
        set input [pin_arrival [dict get $gate_inputs [string map {\\ {}} [$gate getName]]/A] $clock]
        if {[regexp {g_tile\\?\[([0-9])\\?\]} [$gate getName] -> tile]} {
            set pin [expr {$clock eq "core_clk" ? "clk" : "ring_clk"}]
            set mean [expr {[pin_arrival [get_pins u_tile$tile/$pin] $clock] + [tile_insertion $pin]}]
        } else {
            set total 0.0
            set count 0
            foreach sink [gate_sinks $gate] {
                if {![dict exists $register_arrival $clock $sink]} continue
                set total [expr {$total + [dict get $register_arrival $clock $sink]}]
                incr count
            }
            if {$count == 0} { error "cts: no register arrival below [$gate getName]" }
            set mean [expr {$total / $count}]
        }
        dict set latencies $gate [list $input [expr {$mean - $input}]]
    }
    return $latencies
}

# Gates of input port registers clock this much before the others at SS
# on placement estimates, about 14 ps at FF. The sign-off clocks item
# allows 44.45 ps from the mean at every corner.
set port_lead 25.0
proc gate_lead {gate} {
    global port_lead
    return [expr {[$gate getName] in $::port_gates ? $port_lead : 0.0}]
}

# Each pass brings the gates' registers toward the latest gate's before
# the balance. The delay that all cluster gates or all tile gates of a
# trunk lack goes at that group's root, and the rest at each gate. A pass
# inserts only part of each gap, so that gates approach the target from
# below.
proc balance_trunks {} {
    global block dbu balance_slack balance_share
    set_propagated_clock [all_clocks]
    for {set pass 0} {$pass < 8} {incr pass} {
        estimate_parasitics -placement
        set latencies [gate_latencies]
        if {$pass == 0} {
            set target 0.0
            dict for {gate entry} $latencies {
                lassign $entry input latency
                if {$input + $latency + [gate_lead $gate] > $target} {
                    set target [expr {$input + $latency + [gate_lead $gate]}]
                    set latest [$gate getName]
                }
            }
            set ::trunk_target $target
            puts [format "cts: trunk target %.1f ps set by %s" $target $latest]
        }
        set short [dict create]
        set group_short [dict create]
        dict for {gate entry} $latencies {
            lassign $entry input latency
            set gap   [expr {$target - [gate_lead $gate] - $input - $latency}]
            set kind  [expr {[regexp {u_ring_gate} [$gate getName]] ? "ring" : "core"}]
            set group [list $kind [expr {[regexp {g_tile\\?\[} [$gate getName]] ? "tile" : "cluster"}]]
            dict set short $gate $gap
            dict set group_short $group [expr {[dict exists $group_short $group] ? min($gap, [dict get $group_short $group]) : $gap}]
        }
        set inserted 0
        set worst 0.0
        dict for {group gap} $group_short {
            if {$gap < $balance_slack} continue
            lassign $group kind branch
            lassign [dict get $::trunk_roots $kind] cluster_pin tile_pin x y
            set pin [expr {$branch eq "tile" ? $tile_pin : $cluster_pin}]
            puts [format "cts: %s %s branch short by %.1f ps" $kind $branch $gap]
            incr inserted [insert_delay [list $pin] [expr {$balance_share * $gap}] {*}[[$pin getInst] getLocation]]
        }
        dict for {gate gap} $short {
            set kind  [expr {[regexp {u_ring_gate} [$gate getName]] ? "ring" : "core"}]
            set group [list $kind [expr {[regexp {g_tile\\?\[} [$gate getName]] ? "tile" : "cluster"}]]
            set rest  [expr {$gap - ([dict get $group_short $group] >= $balance_slack ? $balance_share * [dict get $group_short $group] : 0.0)}]
            set worst [expr {max($worst, abs($gap))}]
            if {$rest < $balance_slack} continue
            incr inserted [insert_delay [gate_inputs $gate] [expr {$balance_share * $rest}] {*}[$gate getLocation]]
        }
        puts [format "cts: trunk balance pass %d, target %.1f ps, worst gap %.1f ps, %d delay cells" $pass $target $worst $inserted]
        if {$inserted == 0} break
    }
}

# ----------------------------------------------------------------------
# Phase counter balance
# ----------------------------------------------------------------------

# The phase counter hangs on a gate's input, a tree depth ahead of the
# registers, and drives the scan_phase outputs, so sign-off counts it among
# the port registers (66.1 ps early at SS on run routed S1). Delay cells
# bring it to a little before the registers' arrival.
set phase_lead 10.0
proc balance_phase_counter {} {
    global phase_lead balance_slack
    set groups [dict create]
    foreach iterm $::trunk_others {
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    set inserted 0
    for {set pass 0} {$pass < 4} {incr pass} {
        estimate_parasitics -placement
        # The arrivals are read from the timing graph, which only a search
        # fills after the parasitics change
        sta::find_timing -full_update
        set added 0
        dict for {name pins} $groups {
            set total 0.0
            foreach iterm $pins {
                set total [expr {$total + [pin_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] core_clk]}]
            }
            set gap [expr {$::trunk_target - $phase_lead - $total / [llength $pins]}]
            puts [format "cts: phase counter pass %d, %d pins %.1f ps short" $pass [llength $pins] $gap]
            if {$gap < $balance_slack} continue
            incr added [insert_delay $pins $gap {*}[[[lindex $pins 0] getInst] getLocation]]
        }
        incr inserted $added
        if {$added == 0} break
    }
    return $inserted
}
