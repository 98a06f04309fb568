#!/usr/bin/env bash
# ----------------------------------------------------------------------
# handoff.sh
# Hand-off views of one level from its final layout
# ----------------------------------------------------------------------
set -euo pipefail

level=$1
build=$BUILD/$level
views=$HNF_HANDOFF/$level
openroad="openroad -no_init -no_splash -exit -threads $THREADS"

rm -rf "$views"
mkdir -p "$views" "$build/logs"

# Layout and netlists
cp "$build/6_final.gds"     "$views/$level.gds"
cp "$build/6_final.v"       "$views/$level.v"
cp "$build/6_final_power.v" "$views/${level}_power.v"

# Tile abstracts
if [ "$level" = hnf_tile ]; then
    cp "$build/hnf_tile.lef" "$views/hnf_tile.lef"
    for process in SS TT FF; do
        cp "$build/hnf_tile_$process.lib" "$views/hnf_tile_$process.lib"
    done
fi

# Parasitics, one corner a session
for corner in slow typical fast; do
    process=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
    HNF_LEVEL=$level HNF_CORNER=$corner $openroad -log "$build/logs/spef_$process.log" flow/spef.tcl > /dev/null
    cp "$build/${level}_$process.spef" "$views/${level}_$process.spef"
done

# Constraints, one mode a session
for mode in func shift capture; do
    HNF_LEVEL=$level HNF_MODE=$mode $openroad -log "$build/logs/mode_sdc_$mode.log" flow/mode_sdc.tcl \
        > "$build/logs/mode_sdc_$mode.out" 2>&1 || { tail -3 "$build/logs/mode_sdc_$mode.out"; exit 1; }
    grep "^mode_sdc:" "$build/logs/mode_sdc_$mode.out"
done

# Scan chains
HNF_LEVEL=$level openroad -no_init -no_splash -exit scripts/scan_description.tcl
