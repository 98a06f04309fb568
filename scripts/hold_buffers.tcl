# ----------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffer area as a share of each level's cell area
# ----------------------------------------------------------------------

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set limit    8.0
set failures 0

proc result {level item figure limit ok} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-9s %-26s %-40s %-14s %s" $level $item $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

proc database_path {level} {
    global build
    set variable [dict get {hnf_tile HNF_TILE_ODB tufa_hnf HNF_TOP_ODB} $level]
    return [expr {[info exists ::env($variable)] ? $::env($variable) : "$build/$level/6_final.odb"}]
}

# ----------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------

# repair_timing -hold names each buffer it inserts hold<N>, and resizing
# keeps the name. The ECO names the delay cells that mend what repair left
# eco_<session>_hold_<N>. Buffers of setup repair (rebuffer<N>, split<N>), of the
# clock tree and of port buffering are not counted. Cell area leaves out
# fill, decap, taps and the tiles, as the cell count of SLVT share does.
proc measure_level {level} {
    global limit
    set path [database_path $level]
    if {![file exists $path]} {
        result $level "database" "$path is missing" "" 0
        return
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu   [$block getDbUnitsPerMicron]

    set cell_area 0.0
    set hold_area 0.0
    set holds     0
    set masters   {}
    set strange   {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {![regexp {^(hold|eco_[a-z_]+_hold_)[0-9]+$} [$inst getName]]} continue
        if {![regexp {^(BUF|HB)} [$master getName]]} {
            lappend strange "[$inst getName] ([$master getName])"
            continue
        }
        incr holds
        set hold_area [expr {$hold_area + $area}]
        dict incr masters [$master getName]
    }
    odb::dbDatabase_destroy $db

    puts "$level: $path"
    if {[llength $strange]} {
        result $level "hold<N> that is no buffer" "[llength $strange], first [lindex $strange 0]" "none" 0
    }
    if {$holds == 0} {
        result $level "hold buffers" "none found: hold repair has not run" "" 0
        return
    }
    set by_master [lsort -stride 2 -index 1 -integer -decreasing $masters]
    puts [format "%-9s %-26s %s" $level "hold buffers by cell" [lrange $by_master 0 7]]
    set share [expr {100.0 * $hold_area / $cell_area}]
    result $level "hold buffer area" \
        [format "%d buffers, %.1f of %.1f um2, %.2f%%" $holds $hold_area $cell_area $share] \
        [format "under %.0f%%" $limit] [expr {$share < $limit}]
}

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

foreach level {hnf_tile tufa_hnf} {
    if {[catch {measure_level $level} message]} {
        result $level "database" "not read: $message" "" 0
    }
}

puts [expr {$failures ? "hold_buffers FAIL" : "hold_buffers PASS"}]
exit [expr {$failures ? 1 : 0}]
