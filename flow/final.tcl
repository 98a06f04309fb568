# ----------------------------------------------------------------------
# final.tcl
# Fill, final database, netlist and GDS
# ----------------------------------------------------------------------

source flow/common.tcl

# The top's final layout is made from the ECO stage's database
set source routed
if {[info exists ::env(HNF_FINAL_SOURCE)]} {
    set source $::env(HNF_FINAL_SOURCE)
}
load_stage $source

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Decaps first, then plain fillers, in every threshold flavor, since a gap
# takes a filler of its neighbours' implant
set fill_cells {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v
