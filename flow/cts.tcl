# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, then setup and hold repair in each mode
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
source flow/fences.tcl
load_stage stitched
read_constraints flow

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------
# Leaf clock gates
# ----------------------------------------------------------------------

# Each tile's two leaf gates stand in the spine beside the tile's clock
# pins, which lie on its edge next to the spine, so that the tile hangs
# on the shared trunk by a few microns of wire. Each gate's latch stands
# beside its AND gate.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {$level eq "tufa_hnf"} {
    # Bracketed names are kept escaped in the database, so the patterns
    # take an optional backslash before each bracket.
    set tile_gates 0
    foreach inst [$block getInsts] {
        if {![regexp {g_tile\\?\[([0-9])\\?\]\.u_(core|ring)_gate\.u_(and|latch)$} [$inst getName] -> tile kind cell]} continue
        set pin  [expr {$kind eq "core" ? "clk" : "ring_clk"}]
        set tile_inst [$block findInst u_tile$tile]
        set tile_box  [$tile_inst getBBox]
        set pin_box   [[$tile_inst findITerm $pin] getBBox]
        set x [expr {[$pin_box xMin] + round(($kind eq "core" ? 0.5 : 2.7) * $dbu)}]
        if {[$tile_inst getOrient] eq "MX"} {
            set y [expr {[$tile_box yMin] - round(0.54 * $dbu)}]
        } else {
            set y [expr {[$tile_box yMax] + round(0.27 * $dbu)}]
        }
        if {$cell eq "latch"} {
            set x [expr {$x + round(0.8 * $dbu)}]
        }

        # A gate that synthesis left in a cluster's fence group would be
        # pulled back into that fence by the legaliser, up to 150 um away
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        incr tile_gates
    }
    if {$tile_gates != 32} { error "cts: $tile_gates tile gate cells found, 32 expected" }

    # Registers behind rx and telem_in get gate copies of their own, which
    # the trunk balance clocks a little before the others (design review
    # case D2). Port budgets count from the mean arrival with a minimum
    # delay of 0 ps, and at FF the early and late derates alone open 38 ps
    # between the reference register and a register at the mean (run E3's
    # clock tree database), which hold repair otherwise fills with delay
    # cells on every input.
    set port_registers [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![regexp {^(rx_|telem_in)} [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    dict set port_registers [$inst getName] 1
                }
            }
        }
    }
    puts "cts: [dict size $port_registers] input port registers"
    set ::port_gates {}

    # A cluster's registers spread over up to 270 um of the spine, so each
    # cluster gate, latch and AND, is copied into every 60 um bin of each
    # spine half that holds its registers, and each copy stands at the
    # centroid of the registers that it clocks. The trunk then reaches
    # every bin, and no tree below a gate spans more than one bin.
    set south_box    [[$block findInst u_tile1] getBBox]
    set north_box    [[$block findInst u_tile0] getBBox]
    set spine_middle [expr {([$south_box yMax] + [$north_box yMin]) / 2}]
    set bin_width    [expr {round($mux_bin_width * $dbu)}]
    set copies       0
    foreach gate [$block getInsts] {
        if {![regexp {^(.*\.u_(core|ring)_gate)\.u_and$} [$gate getName] -> scope]} continue
        if {[regexp {g_tile\\?\[} [$gate getName]]} continue
        set latch  [$block findInst $scope.u_latch]
        if {$latch eq "NULL"} { error "leaf gate $scope has no latch" }
        set output [$gate findITerm Y]
        set net    [$output getNet]
        set bins   [dict create]
        set gates  {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $gate} continue
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend gates $iterm
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set port [dict exists $port_registers [[$iterm getInst] getName]]
            set bin  [list [expr {$x / $bin_width}] [expr {$y < $spine_middle ? 0 : 1}] $port]
            dict lappend bins $bin $iterm
        }
        if {[dict size $bins] == 0 && [llength $gates] == 0} { error "leaf gate $scope clocks no register" }

        # A bin with few registers joins the nearest bin with many, since
        # its copy would need a long delay to match the full trees. Port
        # and other registers keep apart while a bin of their kind exists.
        set large [dict filter $bins script {bin sinks} {expr {[llength $sinks] >= $min_bin_sinks}}]
        if {[dict size $large]} {
            dict for {bin sinks} $bins {
                if {[dict exists $large $bin]} continue
                set nearest ""
                foreach other [dict keys $large] {
                    set gap [expr {abs([lindex $other 0] - [lindex $bin 0]) + abs([lindex $other 1] - [lindex $bin 1])}]
                    if {[lindex $other 2] != [lindex $bin 2]} { set gap [expr {$gap + 1000}] }
                    if {$nearest eq "" || $gap < $distance} {
                        set nearest  $other
                        set distance $gap
                    }
                }
                dict lappend large $nearest {*}$sinks
            }
            set bins $large
        }

        # Clock gates below a leaf gate get a copy of their own, so that
        # the trunk balance sees their deeper trees apart
        if {[llength $gates]} { dict set bins {gates gates} $gates }

        # The largest bin keeps the gate itself
        set order [lsort -integer -decreasing -index 1 [lmap {bin sinks} $bins {list $bin [llength $sinks]}]]
        set index 0
        foreach entry $order {
            set sinks [dict get $bins [lindex $entry 0]]
            set sum_x 0
            set sum_y 0
            foreach iterm $sinks {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $sinks]}]
            set y [expr {$sum_y / [llength $sinks]}]
            if {$index == 0} {
                set and_cell   $gate
                set latch_cell $latch
            } else {
                set latch_cell [odb::dbInst_create $block [$latch getMaster] "[$latch getName]_copy$index"]
                foreach pin {D CLK} {
                    [$latch_cell findITerm $pin] connect [[$latch findITerm $pin] getNet]
                }
                set enable_net [odb::dbNet_create $block "[[[$latch findITerm Q] getNet] getName]_copy$index"]
                [$latch_cell findITerm Q] connect $enable_net

                set and_cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
                [$and_cell findITerm A] connect [[$gate findITerm A] getNet]
                [$and_cell findITerm B] connect $enable_net
                set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
                $copy_net setSigType [$net getSigType]
                [$and_cell findITerm Y] connect $copy_net
                foreach iterm $sinks {
                    $iterm disconnect
                    $iterm connect $copy_net
                }
                incr copies
            }
            if {[lindex $entry 0 2] eq "1"} { lappend ::port_gates [$and_cell getName] }
            $and_cell setPlacementStatus PLACED
            $and_cell setLocation $x $y
            $latch_cell setPlacementStatus PLACED
            $latch_cell setLocation [expr {$x + round(0.8 * $dbu)}] $y
            incr index
        }
    }
    puts "cts: $copies cluster gate copies, [llength $::port_gates] of them for port registers"

    # The AND gates drive their trees with a stronger cell, as a clock
    # buffer would, and the root muxes drive the trunks. They are resized
    # before legalising, since they are held after.
    foreach inst [$block getInsts] {
        if {[regexp {u_(core|ring)_gate\.u_and(_copy[0-9]+)?$} [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster AND2x4_ASAP7_75t_R]
        }
        if {[regexp {^u_test_clocks\.u_(core|ring)_root_mux\.u_mux$} [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_R]
        }
    }
    legalize

    source flow/trunk.tcl
    build_trunks
    legalize
}

# The root muxes and the leaf gates are held where they stand. The tree
# builder clones a gate whose loads are far apart, and crashed doing so
# on a mux that both the core and the test clock reach.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^u_test_clocks\.u_(core|ring)_root_mux\.} [$inst getName]] && [regexp {^AO22} $master]} {
        $inst setPlacementStatus FIRM
    }
    if {[regexp {u_(core|ring)_gate\.u_(and|latch)(_copy[0-9]+)?$} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
    if {[regexp {^((core|ring)_trunk_|(clk|ring_clk|test_clk)_port_buffer$)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, rather than
# at the platform's 51 ohm/um.
# The top's trees start at the leaf gates and the clock gates below them,
# since the trunks above are built by script.
set tree_options {}
if {$level eq "tufa_hnf"} {
    set tree_nets {}
    foreach inst [$block getInsts] {
        if {[regexp {u_(core|ring)_gate\.u_and(_copy[0-9]+)?$} [$inst getName]] && ![regexp {g_tile\\?\[} [$inst getName]]} {
            lappend tree_nets [[[$inst findITerm Y] getNet] getName]
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    # The names go as one plain string, since a Tcl list braces the
    # escaped brackets and the tree builder then finds no such net
    set tree_options [list -clk_nets [join $tree_nets " "]]
}
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$tree_options \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Trunk balance
# ----------------------------------------------------------------------

# The phase counter clocks with the core gate nearest to it, after that
# gate's balancing delay and delay cells of its own, so that it launches
# at about the registers' arrival.
if {$level eq "tufa_hnf"} {
    balance_trunks
    foreach iterm $::trunk_others {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        foreach gate $::trunk_gates {
            if {![regexp {u_core_gate} [$gate getName]] || [regexp {g_tile\\?\[} [$gate getName]]} continue
            lassign [$gate getLocation] gate_x gate_y
            set gap [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
            if {$nearest eq "" || $gap < $distance} {
                set nearest  $gate
                set distance $gap
            }
        }
        $iterm connect [[$nearest findITerm A] getNet]
    }
    puts "cts: [balance_phase_counter] delay cells ahead of the phase counter"
    legalize
    foreach inst [$block getInsts] {
        if {[regexp {^trunk_delay_} [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
}
legalize
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Setup repair on the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the tree has
# just set, so the constraints are read again.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/cts_skew.txt

repair_design
repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin 5
legalize

estimate_parasitics -placement
check_placement -verbose
global_connect
save_stage cts_setup

# ----------------------------------------------------------------------
# Hold repair in each sign-off mode
# ----------------------------------------------------------------------

# The flow's own constraints time the D and SI paths of every scan flop on
# the functional clocks, which asks more of SI hops than shift does, so
# hold is repaired in the sign-off modes instead. Each mode has a session
# of its own, because OpenSTA crashes when a clock that an input delay's
# reference pin belongs to is replaced.
set hold_sessions {func cts_setup cts_func {slow fast} shift cts_func cts {slow fast}}
if {$level eq "tufa_hnf"} {
    set hold_sessions {func cts_setup cts_func {slow fast} shift cts_func cts_shift_fast fast shift cts_shift_fast cts slow}
}
foreach {mode from to corners} $hold_sessions {
    exec env HNF_LEVEL=$level HNF_MODE=$mode HNF_FROM=$from HNF_TO=$to HNF_CORNERS=$corners \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        -log $build/logs/hold_${mode}_[join $corners _].log flow/hold.tcl > /dev/null
}
