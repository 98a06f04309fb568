# ----------------------------------------------------------------------
# eco.tcl
# Timing repair of a routed level on extracted wires
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
source flow/fences.tcl
source flow/route_layers.tcl

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# Each mode is repaired in a session of its own, because OpenSTA crashes
# when one session reads a second mode's constraints. The last two
# sessions time the final database in each mode.
#
# Each database is extracted in a session of its own too. Extraction
# rewrites every wire of the database in its own order, and the detailed
# router misreads the rewritten wires of the nets that it keeps, with half
# a million violations and a crash (DRT checkConnectivity) on the tile.
if {![info exists ::env(HNF_MODE)]} {
    if {![file exists $build/routed.odb]} {
        error "eco: $build/routed.odb not found"
    }
    file mkdir $build/logs

    proc run_session {session mode from to} {
        global level build
        set output $build/logs/eco_$session.out
        if {[catch {exec env HNF_LEVEL=$level HNF_MODE=$mode HNF_FROM=$from HNF_TO=$to \
                openroad -no_init -no_splash -exit -threads $::env(THREADS) \
                -log $build/logs/eco_$session.log flow/eco.tcl >& $output}]} {
            error "eco: $session session failed\n[exec tail -3 $output]"
        }
    }

    set extracted {}
    foreach {mode from to} {func routed eco_func shift eco_func eco func eco {} shift eco {}} {
        if {$from ni $extracted} {
            run_session extract_$from extract $from {}
            lappend extracted $from
        }
        run_session [expr {$to eq "" ? "${mode}_check" : $mode}] $mode $from $to
    }
    exit
}

set mode    $::env(HNF_MODE)
set from    $::env(HNF_FROM)
set to      $::env(HNF_TO)
set session [expr {$mode eq "extract" ? "extract_$from" : $to eq "" ? "${mode}_check" : $mode}]
set reports $build/reports
set report  $reports/eco_$session.txt
set spef    $build/$from.spef
set started [clock seconds]

# Only the changed nets lose their wires. HNF_ECO_REROUTE=full removes
# every signal wire instead and routes the level again on the kept guides,
# as the fallback for a route that does not come clean. That took 61 min
# of detailed routing on the tile, against 25 min for the changed nets of
# a three-buffer repair.
set reroute changed
if {[info exists ::env(HNF_ECO_REROUTE)]} {
    set reroute $::env(HNF_ECO_REROUTE)
}
if {$reroute ni {changed full}} {
    error "eco: HNF_ECO_REROUTE is $reroute, not changed or full"
}

proc log_time {step} {
    global report started
    set out [open $report a]
    puts $out [format "%-24s %6d s" "time $step" [expr {[clock seconds] - $started}]]
    close $out
}

if {![file exists $build/$from.odb]} {
    error "eco: $build/$from.odb not found"
}
load_stage $from
set out [open $report w]
puts $out "ECO session $session, $from.odb to [expr {$to eq "" ? "none" : "$to.odb"}]"
puts $out ""
if {$mode ne "extract"} {
    puts $out [format "%-8s %-6s %10s %10s %8s %8s" step corner hold_ps setup_ps hold_end setup_end]
}
close $out
log_time load

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

# The platform has one rule set, which sign-off also applies at every
# corner. Via resistance comes from the platform's setRC.tcl, read by
# load_stage, and equals sign-off's.
if {$mode eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
    log_time extraction
    exit
}

# Extraction alone annotates nothing in the timer, so the wires go through
# a SPEF, once for each corner.
if {![file exists $spef] || [file mtime $spef] < [file mtime $build/$from.odb]} {
    error "eco: $spef not found or older than $from.odb"
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Port budgets count from the mean clock arrival, so the constraints are
# read on extracted wires, as sign-off reads them. The SPEF is read again
# after them, since the timer keeps the reduced wire models that the
# arrival query built and a later set_load does not reach them.
set ::clock_tree_built 1
read_constraints $mode
set_cmd_units -time ps
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_parasitic_annotation

# See hold.tcl: the clock gates pass no edge in shift with scan enable held
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Worst slack and missing endpoints by corner, with the misses listed
proc report_slack {step} {
    global report reports session
    set out [open $report a]
    foreach corner {slow fast} {
        set ends {}
        foreach side {min max} {
            set paths [sta::find_timing_paths -path_delay $side -scenes $corner \
                -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
            dict set ends $side [llength [lsort -unique [lmap path $paths { get_full_name [$path pin] }]]]
        }
        puts $out [format "%-8s %-6s %10.2f %10.2f %8d %8d" $step $corner \
            [worst_slack -min -corner $corner] [worst_slack -max -corner $corner] \
            [dict get $ends min] [dict get $ends max]]
        foreach side {min max} {
            report_checks -path_delay $side -scenes $corner -slack_max 0 -group_path_count 100 \
                -endpoint_path_count 1 -format end >> $reports/eco_${session}_misses.txt
        }
    }
    close $out
}

file delete $reports/eco_${session}_misses.txt
report_slack [expr {$to eq "" ? "final" : "before"}]
log_time parasitics

# A session without an output only reports
if {$to eq ""} {
    exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Cells and the pins of each net, to find what repair changes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap pin [$net getITerms] {
            set inst [$pin getInst]
            list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}

set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_adjustment
if {[info exists groute_layer_adjustments]} {
    foreach {layer adjustment} $groute_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
if {$level eq "tufa_hnf"} {
    set_top_routing_layers
    set_global_routing_layer_adjustment $max_routing_layer 0.0
    name_default_vias $max_routing_layer
}
global_route -start_incremental

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# Nets that repair creates or rewires carry no extracted wires, and the
# timer takes them as bare pins until they are routed and extracted.
# Placement estimates for them, made before the SPEF was read, stopped
# setup repair with GRT-0703 under the incremental global route. Hold
# delay goes behind the port buffers, as in the earlier stages. The hold
# margin covers the reroute below, which moved the tile's
# worst fast-corner hold slack by 0.75 ps when every net was routed again.
set hold_margin 2
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
repair_hold_behind_ports $hold_margin
log_time repair

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Cells that repair left alone are locked, so that only new and resized
# cells move.
set locked {}
set added  0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr added
    }
}
set removed 0
dict for {name master} $masters_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: $added new or resized cells, $removed removed"

# Nothing changed, so the database is saved as read
if {$added + $removed == 0} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    save_stage $to
    set out [open $report a]
    puts $out "repair changed no cell"
    close $out
    log_time total
    exit
}

legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
log_time placement

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Nets whose pins changed, moved or were added get new guides, and every
# one of them needs a guide before the detailed router starts.
global_route -end_incremental
set pins_after [net_pins]
set changed    {}
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        error "eco: net $name has no global route"
    }
    lappend changed $name
}
puts "eco: [llength $changed] nets with new guides"
log_time global_route

# Wires of the named nets
proc remove_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Route one pass for the unrouted nets, then repair passes of the stock
# sequence. The stock sequence spends three passes on unrouted nets alone,
# each a scan of the whole level (15 min on the tile), and those passes
# leave kept wires at a violation as they are.
#
# Repair passes: offset, DRC cost, fixed-shape cost, in the router's units
# (route shape 8, marker 32)
set repair_passes {
     0   8  16
    -1   8  16
    -2   8  16
    -3   8  16
    -4   8  16
    -5   8  16
    -6   8  16
     0  16  24
    -1  16  24
    -2  16  24
    -3  16  24
    -4  16  24
    -5  16  32
    -6  16  32
}

proc route_changed_nets {drc_report} {
    global repair_passes
    detailed_route -single_step_dr -output_drc $drc_report -verbose 1
    drt::step_dr 7 0 3 8 0 8 0.95 3 1
    foreach {offset drc_cost fixed_cost} $repair_passes {
        if {[detailed_route_num_drvs] == 0} break
        drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
    }
    drt::step_end
}

set drc_report $reports/eco_${session}_drc.rpt
file delete $drc_report
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set rerouted $changed
set retries  0
if {$reroute eq "full"} {
    set rerouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            lappend rerouted [$net getName]
        }
    }
    remove_wires $rerouted
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
} else {
    remove_wires $rerouted

    # The router can stop on a pin without an access point (DRT-1231,
    # DRT-0073) of a net that kept its wires. That net loses its wires too,
    # and the route is tried again, twice at most.
    while {[catch {tee -variable route_output [list route_changed_nets $drc_report]} message]} {
        set stuck {}
        foreach pattern {{Pin (\S+) does not have access point} {No access point for (\S+)\.$}} {
            foreach {match pin} [regexp -all -inline -line $pattern $route_output] {
                set iterm [$block findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend stuck [[$iterm getNet] getName]
                }
            }
        }
        if {[llength $stuck] == 0 || $retries == 2} {
            error "eco: detailed route stopped ($message) after $retries retries"
        }
        incr retries
        set stuck [lsort -unique $stuck]
        puts "eco: route again without the wires of [llength $stuck] nets: $stuck"
        remove_wires $stuck
        lappend rerouted {*}$stuck
        file delete $drc_report
    }
}

if {![file exists $drc_report]} {
    error "eco: detailed route wrote no violation report"
}
if {[file size $drc_report] > 0} {
    error "eco: detailed route ended with violations, see $drc_report"
}

# Every net of two pins or more has wires
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets without wires after detailed route: [lrange $unrouted 0 9]"
}
set out [open $report a]
puts $out [format "%-24s %6s" "reroute" $reroute]
puts $out [format "%-24s %6d" "nets with wires removed" [llength [lsort -unique $rerouted]]]
puts $out [format "%-24s %6d" "route retries" $retries]
close $out
log_time detailed_route

set antenna_violations [check_antennas -report_file $reports/eco_${session}_antennas.rpt]
if {$antenna_violations > 0} {
    error "eco: $antenna_violations antenna violations after detailed route"
}

global_connect
save_stage $to
log_time total
