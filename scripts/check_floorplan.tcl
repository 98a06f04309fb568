# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

# One session for each level, since a session holds one database
if {![info exists ::env(HNF_LEVEL)]} {
    set status 0
    foreach level {hnf_tile tufa_hnf} {
        if {[catch {exec env HNF_LEVEL=$level openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
            set status 1
        }
        puts $output
    }
    exit $status
}

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc check {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-40s %s" $name $detail]
    } else {
        puts [format "FAIL  %-40s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Edge of the die that a pin's shape touches, and its layer
proc pin_side {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMax] >= [$die yMax]} { return [list top    $layer $x $y] }
            if {[$box yMin] <= [$die yMin]} { return [list bottom $layer $x $y] }
            if {[$box xMin] <= [$die xMin]} { return [list left   $layer $x $y] }
            if {[$box xMax] >= [$die xMax]} { return [list right  $layer $x $y] }
            return [list inside $layer $x $y]
        }
    }
    return {none none 0 0}
}

# Pins matching a pattern, or named in a list of several, on one edge, on
# the given layers, within a span
proc check_pins {name pattern side layers {low ""} {high ""}} {
    global block
    set count 0
    set misses {}
    foreach bterm [$block getBTerms] {
        if {[llength $pattern] > 1} {
            if {[$bterm getName] ni $pattern} continue
        } elseif {![string match $pattern [$bterm getName]]} continue
        incr count
        lassign [pin_side $bterm] edge layer x y
        set along [expr {$edge in {top bottom} ? [um $x] : [um $y]}]
        if {$edge ne $side || $layer ni $layers || ($low ne "" && ($along < $low || $along > $high))} {
            lappend misses "[$bterm getName] ($edge $layer [format %.1f $along])"
        }
    }
    set span [expr {$low eq "" ? "" : [format " within %.1f-%.1f um" $low $high]}]
    check "pins $name" [expr {$count > 0 && [llength $misses] == 0}] \
        "$count pins, $side on [join $layers /]$span[expr {[llength $misses] ? ", misses: [lrange $misses 0 3]" : ""}]"
}

# Every scan flop's SE reaches scan_en through buffers alone
proc check_scan {flop_pattern plain_allowed} {
    global block
    set scan_port [$block findBTerm scan_en]
    set scan_flops 0
    set plain 0
    set off_enable 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFFHQ* $master]} { incr plain }
        if {![string match SDFH* $master]} continue
        incr scan_flops
        set net [[$inst findITerm SE] getNet]
        for {set depth 0} {$depth < 32} {incr depth} {
            if {$net eq "NULL"} break
            if {[lsearch -exact [$net getBTerms] $scan_port] >= 0} break
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { set net NULL; break }
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL" || $depth == 32} { incr off_enable }
    }
    check "scan flops on scan_en" [expr {$scan_flops > 0 && $off_enable == 0}] \
        "$scan_flops SDFH flops, $off_enable not driven from scan_en"
    check "flops left without scan" [expr {$plain <= $plain_allowed}] \
        "$plain plain flops, $plain_allowed allowed (phase counter)"
}

# SLVT at most a quarter of the standard cells, taps aside
proc check_slvt {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    check "SLVT share at most 25%" [expr {$share <= 25.0}] [format "%d of %d cells, %.1f%%" $slvt $cells $share]
}

proc check_layers {max_layer} {
    global block
    set highest ""
    set top_number 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lassign [pin_side $bterm] edge layer
        regexp {M([0-9])} $layer -> number
        if {$number > $top_number} { set top_number $number; set highest $layer }
    }
    regexp {M([0-9])} $max_layer -> limit
    check "signal pins at or below $max_layer" [expr {$top_number <= $limit}] "highest $highest"
}

proc load {level} {
    global platform build block dbu die
    if {[info exists ::env(HNF_CHECK_[string toupper $level])]} {
        set database $::env(HNF_CHECK_[string toupper $level])
    } else {
        set database $build/$level/placed.odb
    }
    if {![file exists $database]} {
        check "$level database" 0 "$database is missing"
        return 0
    }
    read_db $database
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    uplevel #0 source flow/$level/settings.tcl
    puts "== $level ($database)"
    return 1
}

# ----------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------

if {$::env(HNF_LEVEL) eq "hnf_tile" && [load hnf_tile]} {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set core   [$block getCoreArea]
    set area   0.0
    # Fill and decap cells of a final layout fill every row, so they are
    # left out of the placed figure
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]

    # Repair adds cells after the outline is fixed, so the placed figure
    # may stand up to 8 points above the floorplan's 57%.
    check "tile outline utilization setting" [expr {$target_utilization == 0.57}] "$target_utilization"
    check "tile placed utilization" [expr {$utilization >= 55.0 && $utilization <= 65.0}] \
        [format "%.1f%%, allowed 55-65%%" $utilization]
    check "tile aspect 2:1" [expr {abs($width / $height - 2.0) <= 0.02}] \
        [format "%.2f x %.2f um, %.3f" $width $height [expr {$width / $height}]]
    check "tile routing layers M1-M6" [expr {$max_routing_layer eq "M6" && $min_routing_layer in {M1 M2}}] \
        "$min_routing_layer-$max_routing_layer"
    check_layers M6
    check_pins window    {win_*}   top  {M3 M5}
    check_pins rewritten {rw_*}    top  {M3 M5}
    check_pins ring      {ring_*}  left {M4}
    check_pins scan      {scan_*}  left {M4}
    check_pins clock     {clk}     left {M4}
    check_pins reset     {rst_n}   left {M4}
    check_scan SDFH* 0
    check_slvt
}

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

if {$::env(HNF_LEVEL) eq "tufa_hnf" && [load tufa_hnf]} {
    set width  [um [$die dx]]
    set height [um [$die dy]]

    # Tile columns, rows, orientation and channels
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "hnf_tile"} {
            set box [$inst getBBox]
            dict set tiles [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
        }
    }
    check "eight tiles" [expr {[dict size $tiles] == 8}] "[dict size $tiles] found"

    set order_ok 1
    set widest 0.0
    set spine 0.0
    for {set column 0} {$column < 4 && [dict size $tiles] == 8} {incr column} {
        lassign [dict get $tiles u_tile[expr {2 * $column}]]     nx0 ny0 nx1 ny1 north_orient
        lassign [dict get $tiles u_tile[expr {2 * $column + 1}]] sx0 sy0 sx1 sy1 south_orient
        if {$ny0 <= $sy1 || $north_orient ne "MX" || $south_orient ne "R0" || abs($nx0 - $sx0) > 0.01} { set order_ok 0 }
        set spine [expr {$ny0 - $sy1}]
        if {$column > 0} {
            lassign [dict get $tiles u_tile[expr {2 * $column - 1}]] px0 py0 px1 py1
            if {$sx0 <= $px0} { set order_ok 0 }
            set widest [expr {max($widest, $sx0 - $px1)}]
        }
    }
    check "tile columns, north row mirrored" $order_ok "column c: u_tile2c north MX, u_tile2c+1 south R0"
    check "channels at most 10 um" [expr {$widest > 0 && $widest <= 10.0}] [format "widest %.2f um" $widest]
    check "spine [format %g $spine_height] um" [expr {abs($spine - $spine_height) <= 0.3}] [format "%.2f um" $spine]
    check "top routing layers M1-M7" [expr {$max_routing_layer eq "M7" && $min_routing_layer in {M1 M2}}] \
        "$min_routing_layer-$max_routing_layer"
    check_layers M7

    # Pin sides
    set spine_low  [expr {($height - $spine_height) / 2}]
    set spine_high [expr {($height + $spine_height) / 2}]
    check_pins "input bus"  {rx_*}       left   {M4 M6} $spine_low $spine_high
    check_pins "output bus" {tx_*}       right  {M4 M6} $spine_low $spine_high
    check_pins telemetry_in  {telem_in*}  top    {M5 M7} [expr {$width / 3}] [expr {2 * $width / 3}]
    check_pins telemetry_out {telem_out*} bottom {M5 M7} [expr {$width / 3}] [expr {2 * $width / 3}]
    foreach pattern {ring_* clk rst_n test_clk test_mode} {
        check_pins $pattern $pattern bottom {M5 M7} [expr {$width / 2 - 40}] [expr {$width / 2 + 40}]
    }

    # Scan ports, tile t's chains on ports 8t to 8t + 7 where the channel
    # beside the tile's west edge meets the south edge
    set top_scan {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match scan_* $name]} continue
        if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 64} continue
        lappend top_scan $name
    }
    check_pins scan_* $top_scan bottom {M5 M7} [expr {$width / 2 - 40}] [expr {$width / 2 + 40}]
    for {set tile 0} {$tile < 8} {incr tile} {
        set names {}
        for {set chain [expr {8 * $tile}]} {$chain < 8 * $tile + 8} {incr chain} {
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
        lassign [dict get $tiles u_tile$tile] x0 y0 x1 y1
        set west [expr {$tile < 2 ? 0.0 : [lindex [dict get $tiles u_tile[expr {$tile - 2}]] 2]}]
        check_pins "scan of tile $tile" $names bottom {M5 M7} $west $x0
    }
    check_pins "every scan port" {scan_*} bottom {M5 M7}

    # Fences, within half a micron of the spine that the tile rows leave
    foreach {name low high} [list telemetry [expr {$width / 3}] [expr {2 * $width / 3}] east_end [expr {$width - $width / 5}] $width] {
        set region [$block findRegion $name]
        set inside 0
        if {$region ne "NULL"} {
            foreach box [$region getBoundaries] {
                set inside [expr {[um [$box xMin]] >= $low - 0.5 && [um [$box xMax]] <= $high + 0.5 \
                    && [um [$box yMin]] >= $spine_low - 0.5 && [um [$box yMax]] <= $spine_high + 0.5}]
            }
        }
        set members [expr {$region eq "NULL" ? 0 : [llength [[lindex [$region getGroups] 0] getInsts]]}]
        check "fence $name" [expr {$inside && $members > 0}] "$members cells"
    }

    check_scan SDFH* 2
    check_slvt
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
