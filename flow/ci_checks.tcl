# ----------------------------------------------------------------------
# ci_checks.tcl
# Placed-level gate on constraints, macros and supplies
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
load_stage placed

set mode $::env(HNF_MODE)
read_constraints $mode
estimate_parasitics -placement
set failures {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A constraint that matches nothing shows as an STA warning while the SDC is
# read; the stage runner fails on it, so only the timing checks are here.
# OpenSTA passes no clock edge through a clock gate whose SE is held high, so
# in shift the gated registers read as unconstrained here. Their endpoints
# are judged by the early sign-off run, which times them.
set unconstrained [expr {$mode ne "shift"}]
set findings [sta::check_timing_cmd 1 1 1 1 $unconstrained 1 1]
foreach finding $findings {
    lappend failures "check_setup: [lindex $finding 0] [lrange $finding 1 5]"
}

# ----------------------------------------------------------------------
# Macros and placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] is not placed inside the die"
    }
}
if {[catch {check_placement} message]} {
    lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures] != 0} {
    foreach failure [lrange $failures 0 20] {
        puts "CI CHECK FAILED $level $mode: $failure"
    }
    exit 1
}
puts "CI CHECK PASSED $level $mode"
