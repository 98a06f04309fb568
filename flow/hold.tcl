# ----------------------------------------------------------------------
# hold.tcl
# Hold repair of a placed level in one mode
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/$level/settings.tcl
source flow/fences.tcl
# A generated clock's latency mixes the corners when several are loaded,
# and took the slow trunk for the fast corner's capture edge in the top's
# shift mode. Those sessions load one corner each.
set corners [expr {[info exists ::env(HNF_CORNERS)] ? $::env(HNF_CORNERS) : {slow fast}}]
read_timing $corners
read_db $build/$::env(HNF_FROM).odb
set_parasitics_estimate

# The port budgets take the register nearest the mean arrival as their
# reference, so the wires are estimated before the constraints are read.
# Read on a tree without wires, the reference of the top's input ports
# stood 30 ps before the mean at FF, and hold repair put delay cells on
# telem_in (run E3).
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(HNF_MODE)

# OpenSTA passes no clock edge through a clock gate whose SE is held high,
# which left every gated register untimed in shift. Repair frees scan
# enable, so that the gates pass the shift clocks and both the SI and the
# unconditioned D checks of every scan flop are timed, as sign-off times
# them.
if {$::env(HNF_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement

# Delay cells, which the platform keeps from synthesis, serve here
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
unset_dont_use {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# Routing took up to 6.5 ps of shift hold slack on the tile's gated
# registers against placement estimates, so shift keeps twice the margin.
set hold_margin [dict get {func 6 shift 12} $::env(HNF_MODE)]

repair_hold_behind_ports $hold_margin
legalize
check_placement -verbose
global_connect
save_stage $::env(HNF_TO)
