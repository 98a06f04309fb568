# ----------------------------------------------------------------------
# ir_picture.tcl
# IR drop maps of each level and workload
# ----------------------------------------------------------------------

set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set handoff    [expr {[info exists ::env(HNF_HANDOFF)] ? $::env(HNF_HANDOFF) : "$build_root/handoff"}]
set levels     [expr {[info exists ::env(HNF_IR_LEVELS)] ? $::env(HNF_IR_LEVELS) : "hnf_tile tufa_hnf"}]
set pictures   [expr {[info exists ::env(HNF_IR_WORK)] ? $::env(HNF_IR_WORK) : "$build_root/ir_maps"}]
set rails      {VDD VSS}

proc power_table {level} {
    global build_root
    set variable HNF_[dict get {hnf_tile TILE tufa_hnf TOP} $level]_POWER
    return [expr {[info exists ::env($variable)] ? $::env($variable) : "$build_root/signoff/$level/power/instances.tsv"}]
}

# Power of each instance from a table of the sign-off run, by name
proc read_power {table block} {
    set file [open $table]
    gets $file header
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
        close $file
        error "$table header not understood: $header"
    }
    set found {}
    set unknown {}
    while {[gets $file line] >= 0} {
        set name  [lindex [split $line \t] 0]
        set watts [lindex [split $line \t] end]
        if {![string is double -strict $watts]} { close $file; error "$table line not understood: $line" }
        if {$block eq ""} { dict set found $name $watts; continue }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [regsub -all {([][])} $name {\\\1}]] }
        if {$inst eq "NULL"} { lappend unknown $name; continue }
        dict set found [$inst getName] $watts
    }
    close $file
    return [list $found $unknown]
}

# ----------------------------------------------------------------------
# Full load, one level
# ----------------------------------------------------------------------

# The sign-off run's power check gives each instance's power on the
# full-load workload at TT. The grid is solved again at that power, since
# the map is drawn from the solution held in the session.
if {[info exists ::env(HNF_IR_SESSION)]} {
    set ::env(BUILD) $build_root
    set ::env(QT_QPA_PLATFORM) offscreen
    source flow/common.tcl
    set database [expr {[info exists ::env(HNF_IR_ODB)] ? $::env(HNF_IR_ODB) : "$build/6_final.odb"}]
    set grid     $pictures/full/${level}_grid.odb
    if {![file exists $database]} { error "$database is missing" }

    # The solver adds the timer's own power of each instance to the power
    # given for it, so the grid resistances, which need the libraries, are
    # set in a session of their own and the drop is solved without them.
    if {$::env(HNF_IR_SESSION) eq "grid"} {
        read_timing typical
        read_db $database

        # The kit gives M8 and M9 no resistance, which stops the analysis
        set_parasitics_estimate
        set_layer_rc -layer M8 -resistance 0.01
        set_layer_rc -layer M9 -resistance 0.01
        write_db $grid
        exit 0
    }
    read_db $grid
    set block [ord::get_db_block]

    # Instance power
    # A table that lacks an instance of this database, or names one that
    # it does not hold, belongs to another layout.
    set table [power_table $level]
    if {![file exists $table]} { error "$table is missing; the sign-off run gives it" }

    # Each tile draws its own run's full-load power beside what the top's
    # table gives its Liberty view, as sign-off counts a hardened block.
    set tile_power 0.0
    if {$level eq "tufa_hnf"} {
        set tile_table [power_table hnf_tile]
        if {![file exists $tile_table]} { error "$tile_table is missing; the tile's sign-off run gives it" }
        lassign [read_power $tile_table ""] tile_rows
        set tile_power [tcl::mathop::+ {*}[dict values $tile_rows]]
        puts "TILE $tile_power"
    }

    lassign [read_power $table $block] powers unknown
    set total 0.0
    set missing {}
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [$inst getMaster]
        set watts  [expr {[dict exists $powers $name] ? [dict get $powers $name] : 0.0}]
        if {[$master isBlock]} {
            set watts [expr {$watts + $tile_power}]
        } elseif {![dict exists $powers $name]} {
            if {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend missing $name }
            continue
        }
        set_pdnsim_inst_power -inst $name -power $watts
        set total [expr {$total + $watts}]
    }
    set rows [dict size $powers]
    if {[llength $unknown] || [llength $missing]} {
        error "$table does not fit $database: [llength $unknown] unknown instances\
            ([lindex $unknown 0]), [llength $missing] without power ([lindex $missing 0])"
    }
    puts "POWER $total $rows"

    # The tile is fed at its M6 pins, the top at its bumps, each a source
    # on its net's M9 strap over the pad's 10 um square.
    set supply 0.70
    foreach rail $rails {
        set rail_voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
        set_pdnsim_net_voltage -net $rail -voltage $rail_voltage
        set source_option {}
        if {$level eq "tufa_hnf"} {
            set bumps [expr {[info exists ::env(HNF_BUMPS)] ? $::env(HNF_BUMPS) : "$build_root/tufa_hnf/bumps.csv"}]
            if {![file exists $bumps]} { error "$bumps is missing" }
            set input  [open $bumps]
            set output [open $pictures/full/$rail.vsrc w]
            gets $input header
            if {$header ne "net,layer,x_um,y_um"} { error "$bumps header not understood: $header" }
            while {[gets $input line] >= 0} {
                if {![regexp {^(VDD|VSS),M9,([0-9.]+),([0-9.]+)$} $line -> net x y]} { error "$bumps line not understood: $line" }
                if {$net eq $rail} { puts $output "$x,$y,10.0,$rail_voltage" }
            }
            close $input
            close $output
            set source_option [list -vsrc $pictures/full/$rail.vsrc]
        }
        tee -variable ir_report -quiet [list analyze_power_grid -net $rail {*}$source_option]
        if {![regexp -line {^Worstcase IR drop:\s+(\S+) V} $ir_report -> drop]
            || ![regexp -line {^Percentage drop\s+:\s+(\S+) %} $ir_report -> percent]} {
            error "IR report of $rail not understood"
        }
        puts "DROP $rail $drop $percent"

        gui::set_heatmap IRDrop Net $rail
        gui::set_heatmap IRDrop ShowLegend 1
        save_image -width 1600 -display_option {{Heat Maps/IR Drop} true} -display_option {{Nets/Signal} false} \
            $pictures/full/${level}_$rail.png
    }
    exit 0
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

file delete -force $pictures
file mkdir $pictures/full $pictures/shift
foreach level $levels {
    file delete {*}[glob -nocomplain $handoff/$level/${level}_ir_*.png]
}

# Shift power is the own IR check's workload, so its sessions draw the
# shift maps. Its verdict on the limits does not stop the pictures.
set shift_status [catch {exec env HNF_OWN=$pictures/shift \
    openroad -no_init -no_splash -exit -threads 3 scripts/ir_shift.tcl > $pictures/shift.log 2>@1}]

set failed {}
foreach level $levels {
    set status [catch {
        exec env HNF_LEVEL=$level HNF_IR_SESSION=grid HNF_IR_WORK=$pictures BUILD=$build_root \
            openroad -no_init -no_splash -exit -threads 3 -log $pictures/full/${level}_grid.log [info script] 2>@1
        exec env HNF_LEVEL=$level HNF_IR_SESSION=full HNF_IR_WORK=$pictures BUILD=$build_root \
            openroad -no_init -no_splash -exit -threads 3 -log $pictures/full/$level.log [info script] 2>@1
    } output]
    foreach line [split $output \n] {
        if {[regexp {^TILE (\S+)$} $line -> watts]} {
            puts [format "%-9s full load  %.3f mW added at each tile" $level [expr {$watts * 1e3}]]
        }
        if {[regexp {^POWER (\S+) (\S+)$} $line -> watts rows]} {
            puts [format "%-9s full load  %.3f mW over %d instances" $level [expr {$watts * 1e3}] $rows]
        }
        if {[regexp {^DROP (\S+) (\S+) (\S+)$} $line -> rail volts percent]} {
            puts [format "%-9s full load  %s drop %.2f mV, %.3f%%" $level $rail [expr {$volts * 1e3}] $percent]
        }
    }
    if {$status} {
        set errors [lsearch -all -inline -regexp [split $output \n] {^(Error|\[ERROR)}]
        puts "$level full load failed: [expr {[llength $errors] ? [lindex $errors 0] : [lindex [split [string trim $output] \n] end]}]"
        lappend failed "$level full load"
    }
}

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

# One picture a level and workload, VDD on the left and VSS on the right
foreach level $levels {
    foreach {workload folder title} [list full $pictures/full "full load" shift $pictures/shift/ir_shift "shift"] {
        set maps [lmap rail $rails { file join $folder ${level}_$rail.png }]
        set missing [lmap map $maps { if {[file exists $map]} continue; set map }]
        if {[llength $missing]} {
            puts "$level $title map missing: [join $missing {, }]"
            lappend failed "$level $title"
            continue
        }
        set picture $handoff/$level/${level}_ir_$workload.png
        file mkdir $handoff/$level
        exec convert {*}$maps +append +repage -gravity North -background white -splice 0x48 -pointsize 32 \
            -annotate +0+8 "$level static IR, $title, VDD left, VSS right" $picture
        puts "$level $title IR map: $picture"
    }
}
if {[lsearch -glob $failed "* shift"] >= 0 && $shift_status} {
    puts "shift sessions, from $pictures/shift.log:"
    puts [exec grep -E "session|FAIL" $pictures/shift.log]
}

if {[llength $failed]} {
    puts "ir_picture FAIL: [join [lsort -unique $failed] {, }]"
    exit 1
}
puts "ir_picture PASS"
