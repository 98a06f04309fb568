# ----------------------------------------------------------------------
# place.tcl
# Global placement, repair and detailed placement
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
load_stage scan
read_constraints flow

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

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

global_placement -timing_driven {*}[expr {$routability_driven ? "-routability_driven" : ""}] -density $place_density

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers arrive without supply connections
global_connect

save_stage placed
