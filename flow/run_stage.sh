#!/usr/bin/env bash
set -euo pipefail

stage=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build/kerria_prc}
results=$build/results/asap7/kerria_prc/base
stamps=$build/stamps
flow=${FLOW_HOME:-/opt/orfs/flow}
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*'
verilog=${VERILOG_FILES:-$(ls rtl/kerria_pkg.sv; ls rtl/*.sv | grep -v '/kerria_pkg.sv$')}

# STAGE INPUTS
common="flow/config.mk flow/kerria_prc_func.sdc flow/run_stage.sh"
threads=4
case $stage in
  synth)
    previous=""
    inputs="$common flow/synth.mk flow/synth_keep.tcl $verilog"
    targets="clean_synth synth"
    # Synthesis maps to LVT and RVT only. SLVT is left to timing repair.
    dont_use="$dont_use *_ASAP7_75t_SL"
    result=1_synth.odb ;;
  floorplan)
    previous=synth
    inputs="$common flow/floorplan.mk flow/floorplan.tcl flow/scan_rules.tcl flow/scan_replace.tcl flow/plan.tcl
      flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/layer_rc.tcl"
    targets=do-floorplan
    result=2_floorplan.odb ;;
  place)
    previous=floorplan
    inputs="$common flow/place.mk flow/scan_rules.tcl flow/scan_stitch.tcl flow/place_checks.tcl"
    targets=do-place
    result=3_place.odb ;;
  cts)
    previous=place
    inputs="$common flow/cts.mk flow/scan_rules.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/clock_wires.tcl"
    targets=do-cts
    result=4_cts.odb ;;
  grt)
    previous=cts
    inputs="$common flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl"
    targets=do-5_1_grt
    result=5_1_grt.odb ;;
  route)
    # Detailed routing and the final stage run on twelve threads.
    previous=grt
    inputs="$common flow/route.mk"
    threads=12
    targets="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
    result=5_route.odb ;;
  eco)
    # Repair on the extracted routed database, which writes 5_route.odb again.
    previous=route
    inputs="$common flow/route.mk flow/layer_rc.tcl flow/eco_extract.tcl flow/eco_repair.tcl"
    threads=12
    targets=run
    extra="RUN_SCRIPT=$root/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco"
    result=5_route.odb ;;
  final)
    previous=eco
    inputs="$common flow/route.mk flow/layer_rc.tcl"
    threads=12
    targets="do-final do-gds"
    result=6_final.odb ;;
  *)
    echo "unknown stage $stage" >&2
    exit 2 ;;
esac

# CONTENT HASH
# The hash covers the stage's files, the settings given on the command line and the hash of
# the stage before, so a change anywhere upstream redoes every later stage.
hash=$( {
  for file in $inputs; do
    echo "$file"
    cat "$file"
  done
  echo "$verilog" "$dont_use" "$flow" "$threads"
  if [ -n "$previous" ]; then
    cat "$stamps/$previous"
  fi
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$hash" ] && [ -f "$results/$result" ]; then
  echo "$stage is up to date ($hash)"
  exit 0
fi

# RUN
mkdir -p "$stamps"
rm -f "$stamps/$stage"
sources=$(for file in $verilog; do realpath "$file"; done | tr '\n' ' ')
for target in $targets; do
  VERILOG_FILES="$sources" make --no-print-directory -C "$flow" \
    DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$root/$build" \
    DONT_USE_CELLS="$dont_use" \
    NUM_CORES=$threads \
    ${extra:-} \
    "$target"
done
echo "$hash" > "$stamps/$stage"
