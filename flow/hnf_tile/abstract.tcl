# ----------------------------------------------------------------------
# abstract.tcl
# Tile LEF abstract and one timing view per corner
# ----------------------------------------------------------------------

source flow/common.tcl

# Each corner's view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
foreach corner {slow typical fast} {
    exec env HNF_LEVEL=hnf_tile HNF_CORNER=$corner \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        -log $build/logs/timing_view_$corner.log flow/hnf_tile/timing_view.tcl > /dev/null
}

read_physical
read_db $build/placed.odb
write_abstract_lef -bloat_occupied_layers $build/hnf_tile.lef.tmp
file rename -force $build/hnf_tile.lef.tmp $build/hnf_tile.lef
