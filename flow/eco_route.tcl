# ----------------------------------------------------------------------
# eco_route.tcl
# Global and detailed route of the ECO's changed nets
# ----------------------------------------------------------------------

# Sourced by the ECO's routing session on the placed database of both
# repairs, whose sessions listed the nets that they changed

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

set block   [ord::get_db_block]
set changed {}
set prefix  [expr {$round eq "first" ? "" : "${round}_"}]
foreach repaired [list ${prefix}func ${prefix}shift_slow ${prefix}shift_fast] {
    set list $build/eco_${repaired}_changed.txt
    if {![file exists $list]} { error "eco: $list not found" }
    set file [open $list]
    foreach name [split [read $file] "\n"] {
        if {$name ne "" && [$block findNet $name] ne "NULL"} { lappend changed $name }
    }
    close $file
}

# A route that ended on violations is routed again from its database with
# only the nets that its report names, in a session of its own
if {$from eq "${to}_violations"} {
    set reroute  changed
    set changed  {}
    set file     [open $reports/eco_${prefix}route_drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        foreach candidate [list $name [string map {\\ {}} $name]] {
            set net [$block findNet $candidate]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend changed $candidate
                break
            }
        }
    }
    close $file
    if {[llength $changed] == 0} {
        error "eco: no net of the route's violation report found"
    }
}
set changed [lsort -unique $changed]
puts "eco: [llength $changed] changed nets to route"

# A changed net that drives nothing stops the detailed router after its
# setup (DRT-0222), so it stops the session here
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        error "eco: changed net $name has one pin"
    }
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_global_routing_layers

# The incremental router routes the nets whose pins change while it runs,
# and the nets created while it runs. The repairs were made in earlier
# sessions, so each changed net that has a guide gets one of its pins taken
# off and put back, and each net that repair created is created again. The
# first alone left 453 of 828 changed nets without a guide on run R1's
# repairs, all of them new.
global_route -start_incremental
foreach name $changed {
    set net    [$block findNet $name]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength [$net getGuides]] > 0} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
        continue
    }
    if {[llength [$net getBTerms]] > 0} { error "eco: port net $name has no guide" }
    set type [$net getSigType]
    foreach iterm $iterms { $iterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms { $iterm connect $net }
}
global_route -end_incremental

# Every changed net needs a guide before the detailed router starts
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        error "eco: net $name has no global route"
    }
}
puts "eco: [llength $changed] nets with new guides"
log_time global_route

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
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
    detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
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
    write_db $build/${to}_violations.odb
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
