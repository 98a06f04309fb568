# ----------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location within each shift group
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
source flow/fences.tcl
load_stage placed
read_constraints flow

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Shift group of each scan flop
# ----------------------------------------------------------------------

# Each flop's clock is traced back through buffers and clock gates to its
# source, a clock port of the tile or one of the top's leaf clock gates.
# A top flop belongs to the group of its gate. The tile is one group.
proc clock_source {net} {
    global source_of_net
    if {[info exists source_of_net($net)]} { return $source_of_net($net) }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {$source ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {u_(core|ring)_gate} [$driver getName]]} {
            set source [$driver getName]
            break
        }
        foreach input {A CLK} {
            set pin [$driver findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set source [clock_source [$pin getNet]]
                break
            }
        }
    }
    set source_of_net($net) $source
    return $source
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    set domain [expr {[regexp {ring} $source] ? "ring" : "core"}]
    if {$level eq "hnf_tile"} {
        set group 0
    } elseif {![regexp {g_group\\?\[([0-9])\\?\]} $source -> group]} {
        error "stitch: no shift group found for [$inst getName] from clock source '$source'"
    }
    lappend flops [list $group $inst $domain]
}

# ----------------------------------------------------------------------
# Chains of each group
# ----------------------------------------------------------------------

# Scan ports of each group's chains, from west. Tile t's chain c is on
# top port 8t + c, and the top's own chains follow from port 64, group by
# group, in the counts of the RTL package.
if {$level eq "hnf_tile"} {
    set chain_ports {{0 1 2 3 4 5 6 7}}
} else {
    set chain_ports {}
    set port 64
    foreach count $group_scan_chains {
        set ports {}
        for {set chain 0} {$chain < $count} {incr chain} {
            lappend ports $port
            incr port
        }
        lappend chain_ports $ports
    }
}

proc flop_location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Each chain takes an equal share of its group's flops in a band of the
# level and snakes through it in lanes 3.4 um wide along the band, so that
# each hop is short. Hops between clock branches need hold delay, so a chain
# visits the flops of each clock net in turn, ring first, and crosses
# between branches only a few times.
set lane_width 3.4

proc order_chain {members band_axis} {
    global domain_of lane_width
    set ordered {}
    set keys {}
    foreach inst $members {
        set key "$domain_of($inst) [[[$inst findITerm CLK] getNet] getName]"
        dict lappend keys $key $inst
    }
    set cross_axis [expr {$band_axis == 0 ? 1 : 0}]
    foreach key [lsort -decreasing [dict keys $keys]] {
        set located {}
        foreach inst [dict get $keys $key] {
            lappend located [concat [flop_location $inst] [list $inst]]
        }
        set cross_min [lindex [lsort -real -index $cross_axis $located] 0 $cross_axis]
        set laned {}
        foreach entry $located {
            set lane  [expr {int(([lindex $entry $cross_axis] - $cross_min) / $lane_width)}]
            set along [lindex $entry $band_axis]
            lappend laned [list $lane [expr {$lane % 2 ? -$along : $along}] [lindex $entry 2]]
        }
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $laned]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

foreach entry $flops {
    set domain_of([lindex $entry 1]) [lindex $entry 2]
}

set chains {}
foreach group [lsort -unique [lmap entry $flops {lindex $entry 0}]] {
    set members {}
    foreach entry $flops {
        if {[lindex $entry 0] == $group} { lappend members [lindex $entry 1] }
    }
    set ports [lindex $chain_ports $group]
    set count [llength $ports]

    # Tile chains are bands across the tile from its west pins; top chains
    # are slices along the spine.
    set located {}
    foreach inst $members {
        lassign [flop_location $inst] x y
        lappend located [list $x $y $inst]
    }
    set slice_axis [expr {$level eq "hnf_tile" ? 1 : 0}]
    set band_axis  [expr {$level eq "hnf_tile" ? 0 : 1}]
    set located [lsort -real -index $slice_axis $located]
    set total   [llength $located]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set slice [lmap entry [lrange $located $first $last] {lindex $entry 2}]
        lappend chains [list [lindex $ports $chain] $group [order_chain $slice $band_axis]]
    }
}

# ----------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------

# The scan ports reach the logic through the port buffers that placement
# added, or stand unconnected where the RTL left them unread. The tie that
# held each scan output low is replaced by the chain's last flop.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[regsub -all {[^A-Za-z0-9]} $name _]"]
        $bterm connect $net
    }
    return $net
}

# A scan input that the RTL left unread gets its port buffer here, placed
# at its pin and legalized with the rest.
proc input_net {name} {
    global block
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set label  [regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "input_$label"]
    set output [odb::dbNet_create $block "${label}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [[$block findBTerm $name] getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

proc connect_output {name source_net} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            set old   [$input getNet]
            $input disconnect
            $input connect $source_net
            remove_dangling $old
            return
        }
        $iterm disconnect
        remove_dangling $net
    }
    error "stitch: $name has no port buffer"
}

# A tie whose last load went to a chain is removed with its net
proc remove_dangling {net} {
    if {$net eq "NULL"} return
    set loads 0
    set ties  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}

set description [open $build/scan_chains.txt.tmp w]
puts $description "# chain group position instance (written by flow/stitch.tcl)"
foreach chain $chains {
    lassign $chain port group members
    set previous [input_net "scan_in\[$port\]"]
    set position 0
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $description [format "%-3d %-2s %-5d %s" $port [expr {$level eq "hnf_tile" ? "-" : $group}] $position [$inst getName]]
        incr position
    }
    connect_output "scan_out\[$port\]" $previous
    set hops 0.0
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [flop_location [lindex $members [expr {$index - 1}]]] x0 y0
        lassign [flop_location [lindex $members $index]] x1 y1
        set hops [expr {$hops + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts [format "stitch: chain %d group %d %d flops, %.0f um between flops" $port $group [llength $members] $hops]
}
close $description
file rename -force $build/scan_chains.txt.tmp $build/scan_chains.txt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Chain hops from the scan pins can be long at the top
estimate_parasitics -placement
repair_design
legalize
global_connect
check_placement -verbose

write_verilog $build/stitched.v
save_stage stitched
