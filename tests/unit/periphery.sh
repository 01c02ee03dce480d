#!/bin/sh
# Builds and runs the periphery unit testbenches; pass the RTL directory to test another copy.
set -e
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
build=build/periphery/unit
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
options="--binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps"
mkdir -p $build

verilator $options --top-module kerria_axi_regfile_tb -Mdir $build/axi -o tb \
  $rtl/kerria_reset_sync.sv $rtl/kerria_clock_gate.sv $rtl/kerria_axi_slave.sv $rtl/kerria_regfile.sv \
  tests/unit/kerria_axi_regfile_tb.sv $cells > $build/axi.log 2>&1

verilator $options --top-module kerria_stream_tb -Mdir $build/stream -o tb \
  $rtl/kerria_pkg.sv $rtl/kerria_reset_sync.sv $rtl/kerria_clock_gate.sv $rtl/kerria_sram_256x128.sv $rtl/kerria_sram_64x256.sv \
  $rtl/kerria_ingress.sv $rtl/kerria_egress.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv \
  tests/unit/kerria_stream_tb.sv $cells > $build/stream.log 2>&1

status=0
for seed in 1 2 3; do
  for bench in axi stream; do
    $build/$bench/tb +verilator+seed+$seed +verilator+rand+reset+2 > $build/$bench.$seed.out 2>&1 || true
    result=$(grep "^UNIT" $build/$bench.$seed.out | tail -n 1)
    echo "$bench seed $seed: $result"
    case "$result" in
      "UNIT PASS"*) ;;
      *) status=1 ;;
    esac
  done
done
exit $status
