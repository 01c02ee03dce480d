#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build/kerria_prc}
flow=${FLOW_HOME:-/opt/orfs/flow}
export RESULTS=$build/results/asap7/kerria_prc/base
export VIEWS=$build/views
logs=$VIEWS/logs

rm -rf "$VIEWS"
mkdir -p "$logs"

# LAYOUT, PARASITICS AND CHAIN ORDER
cp "$RESULTS/6_final.gds" "$VIEWS/kerria_prc.gds"
cp "$RESULTS/6_final.spef" "$VIEWS/kerria_prc.spef"
cp "$RESULTS/scan_chains.txt" "$VIEWS/kerria_prc_scan_chains.txt"

# CORNER LIBRARIES
# The lists are the flow's own, printed by its make from flow/config.mk.
for corner in SLOW FAST; do
  list=$(make --no-print-directory -C "$flow" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$root/$build" \
    "print-${corner}_LIB_FILES" | sed -n "s/^${corner}_LIB_FILES: //p")
  if [ -z "$list" ]; then
    echo "views: the flow gives no ${corner}_LIB_FILES" >&2
    exit 1
  fi
  export "${corner}_LIB_FILES=$list"
done

# TIMING MODEL CONSTRAINTS
# The models are written under the functional constraints without set_driving_cell, because
# write_timing_model adds the delay of the driving cell at the clock port to every arc.
# The shift constraints are kept in the same form for the shift port timing.
for mode in func shift; do
  grep -v '^set_driving_cell' flow/kerria_prc_$mode.sdc > "$VIEWS/timing_model_$mode.sdc"
  if grep -q set_driving_cell "$VIEWS/timing_model_$mode.sdc"; then
    echo "views: set_driving_cell is left in $VIEWS/timing_model_$mode.sdc" >&2
    exit 1
  fi
done

# SESSIONS
# One session writes the netlist, the abstract and the functional constraints, one the shift
# constraints, and one each corner's timing model.
for view in func shift slow fast; do
  VIEW=$view openroad -no_init -no_splash -exit -threads 4 -log "$logs/$view.log" flow/views.tcl
done
