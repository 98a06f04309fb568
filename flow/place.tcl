# ----------------------------------------------------------------------
# place.tcl
# Global placement, repair and detailed placement
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
source flow/fences.tcl
load_stage scan
read_constraints flow

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# A cell whose every signal net stays among one fence's cells joins that
# fence. Repair buffers, tie copies and port buffers otherwise join none,
# and legalising cannot move a cell out of an exclusive fence that its
# neighbours pulled it into (DPL-0036). A port buffer joins a fence only
# where the fence reaches its pin.
proc join_fences {} {
    set block [ord::get_db_block]
    if {[llength [$block getRegions]] == 0} return
    set joined 0
    for {set round 0} {$round < 4} {incr round} {
        set added 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set port 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { set port 1 }
            }
            if {$port} continue
            set groups {}
            set free   0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[$net getITermCount] > 64} { set free 1; break }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    set group [$peer getGroup]
                    if {$group eq "NULL"} { set free 1; break }
                    if {$group ni $groups} { lappend groups $group }
                }
                if {$free} break
            }
            if {!$free && [llength $groups] == 1} {
                [lindex $groups 0] addInst $inst
                incr added
            }
        }
        incr joined $added
        if {$added == 0} break
    }
    puts "join_fences: $joined cells joined a fence"
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# Pins are placed once more after a first pass, so that each lands near
# the cells it serves within its planned edge.
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl

# Every switching port gets its own buffer
buffer_ports

# A port buffer joins the fence of the cells it serves when that fence
# reaches its pin, so that the output buffers stay with the output
# registers at the east end.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[$buffer getGroup] ne "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [$buffer getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} continue
        foreach sink [$other getITerms] {
            set group [[$sink getInst] getGroup]
            if {$group eq "NULL"} continue
            foreach box [[$group getRegion] getBoundaries] {
                set gap_x [expr {max([$box xMin] - $pin_x, $pin_x - [$box xMax], 0)}]
                set gap_y [expr {max([$box yMin] - $pin_y, $pin_y - [$box yMax], 0)}]
                if {$gap_x + $gap_y <= 2 * $dbu && [$buffer getGroup] eq "NULL"} {
                    $group addInst $buffer
                }
            }
        }
    }
}

# Each load of a tie cell gets its own copy beside it
if {[info exists tie_separation]} {
    foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
        set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
        repair_tie_fanout -separation $tie_separation $library/$cell/$port
    }
}
join_fences

# Port buffers that the level places itself stand still in global placement
if {[file exists flow/$level/port_buffers.tcl]} {
    source flow/$level/port_buffers.tcl
}
global_placement -timing_driven {*}[expr {$routability_driven ? "-routability_driven" : ""}] -density $place_density
if {[info exists held_buffers]} {
    foreach buffer $held_buffers {
        $buffer setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Repair buffers that land inside a fence join it, since legalising can
# move a cell only 60 um sideways and 70 um up or down, and the east-end
# fence spans the spine (DPL-0036 on eight buffers of select trees there).
estimate_parasitics -placement
repair_design
join_fences
legalize
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
join_fences
legalize
optimize_mirroring
check_placement -verbose

# Repair buffers arrive without supply connections
global_connect

save_stage placed
