#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}                             # another RTL copy may be given
build=${LANE_BUILD:-build/lane}/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
options="--binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps"
mkdir -p $build

verilator $options --top-module kerria_lane_tb -Mdir $build/obj -o tb \
  $rtl/kerria_pkg.sv $rtl/kerria_clock_gate.sv $rtl/kerria_booth_encoder.sv $rtl/kerria_compressor_4to2.sv \
  $rtl/kerria_complex_multiplier.sv $rtl/kerria_normalizer.sv $rtl/kerria_lane.sv \
  tests/unit/kerria_lane_tb.sv $cells > $build/build.log 2>&1

$build/obj/tb > $build/run.log 2>&1 || true
result=$(grep -E "^(PASS|FAIL)$" $build/run.log | tail -n 1)
grep "^kerria_lane_tb:" $build/run.log || true
echo "lane: ${result:-no result}"
[ "$result" = "PASS" ]
