# ----------------------------------------------------------------------
# common.tcl
# Libraries, corners and database handling for flow stages
# ----------------------------------------------------------------------

set level    $::env(HNF_LEVEL)
set build    $::env(BUILD)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# The top reads the placed tile's abstract up to its placement and the
# final tile views from the clock tree on
set tile_views $::env(BUILD)/hnf_tile
if {[info exists ::env(HNF_TILE_VIEWS)] && $::env(HNF_TILE_VIEWS) eq "abstract"} {
    set tile_views $::env(BUILD)/hnf_tile/abstract
}
file mkdir $build/reports

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT first, as in synthesis
set threshold_flavors {LVT RVT SLVT}
set lef_flavors       {L R SL}

proc read_physical {} {
    global platform lef_flavors level tile_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $lef_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    if {$level eq "tufa_hnf"} {
        read_lef $tile_views/hnf_tile.lef
    }
}

# Slow corner for setup, fast for hold
proc read_timing {{corners {slow fast}}} {
    global nldm threshold_flavors level tile_views
    define_corners {*}$corners
    foreach corner $corners {
        set process [dict get {slow SS typical TT fast FF} $corner]
        foreach flavor $threshold_flavors {
            foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
                read_liberty -corner $corner $nldm/asap7sc7p5t_${group}_${flavor}_${process}_nldm_$release.lib.gz
            }
            read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
        }
        if {$level eq "tufa_hnf"} {
            read_liberty -corner $corner $tile_views/hnf_tile_$process.lib
        }
    }
}

# Clock wires are estimated on M5 in the tile. The top routes its trunks
# and every clock net above the registers' own on M5 to M7, and estimates
# them on its clock_wire_layer.
proc set_parasitics_estimate {} {
    global platform level clock_wire_layer
    source $platform/setRC.tcl
    if {$level eq "tufa_hnf" && [info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    } else {
        set_wire_rc -clock -layer M5
    }
}

# Global routing layers of the top. The router closes the layer above a
# block that obstructs the layer below it. With M8 given no capacity above
# M7 it still kept the telemetry nets off M7 over the tiles and sent them
# down the channels (run E0's clock tree database, global route alone), so
# the top routes up to M9 and both layers above M7 are given no capacity.
# M7 carries only straight crossings over the tiles and is derated by 0.1.
proc set_top_routing_layers {args} {
    global min_routing_layer max_routing_layer
    set tech      [ord::get_db_tech]
    set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set closed    {}
    foreach above {1 2} {
        lappend closed [[$tech findRoutingLayer [expr {$top_level + $above}]] getName]
    }
    set_routing_layers -signal $min_routing_layer-[lindex $closed end] {*}$args
    foreach layer $closed {
        set_global_routing_layer_adjustment $layer 1.0
    }
    set_global_routing_layer_adjustment $max_routing_layer 0.1
}

# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------

proc load_stage {stage} {
    global build
    read_timing
    read_db $build/$stage.odb
    set_parasitics_estimate
}

proc read_constraints {mode} {
    global level
    read_sdc constraints/$level/$mode.sdc
}

# Input port nets are held during hold repair, so that hold delay goes
# behind the port buffer at its sharp slew. A delay cell on the port net
# was legalised away from the pin and took 196 ps at SS behind the long
# port wire, which cost telem_in its setup (run E3).
proc repair_hold_behind_ports {margin} {
    set port_nets {}
    foreach port [all_inputs] {
        lappend port_nets [get_nets [get_full_name $port]]
    }
    set_dont_touch $port_nets
    repair_timing -hold -hold_margin $margin -max_buffer_percent 20
    unset_dont_touch $port_nets
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb.tmp
    file rename -force $build/$stage.odb.tmp $build/$stage.odb
}
