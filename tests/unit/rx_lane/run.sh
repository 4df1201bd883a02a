#!/usr/bin/env bash
# Receive lane and classifier unit testbench under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/rx_lane}
mkdir -p "$out"
cd "$root"

rtl="rtl/ftm_pkg.sv rtl/ftm_slot_frame.sv rtl/ftm_rx_beat_buffer.sv rtl/ftm_rx_cell_list.sv rtl/ftm_rx_lane.sv rtl/ftm_classifier.sv"

# Build once
echo "rx_lane: building"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top rx_lane_tb --Mdir "$out/obj" \
  $rtl tests/unit/rx_lane/rx_lane_tb.sv \
  > "$out/build.log" 2>&1

# Run every test with two seeds
for test in classify line64 drops mixed limit full backpressure rates; do
  for seed in 1 2; do
    echo "rx_lane: running $test seed=$seed"
    "$out/obj/Vrx_lane_tb" +test=$test +verilator+seed+$seed | tee "$out/run_${test}_$seed.log"
    grep -q "^BENCH PASS" "$out/run_${test}_$seed.log"
  done
done
echo "rx_lane: every run passed"
