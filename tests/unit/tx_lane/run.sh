#!/usr/bin/env bash
# Transmit lane and scheduler unit testbench under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/tx_lane}
mkdir -p "$out"
cd "$root"

rtl="rtl/ftm_pkg.sv rtl/ftm_slot_frame.sv rtl/ftm_tx_lane.sv rtl/ftm_scheduler.sv"

# Build and run with the full and the smallest class count
for classes in 8 4; do
  echo "tx_lane: building with NUM_CLASSES=$classes"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top tx_lane_tb -GNUM_CLASSES=$classes --Mdir "$out/classes_$classes" \
    $rtl tests/unit/tx_lane/tx_lane_tb.sv \
    > "$out/build_$classes.log" 2>&1
  for seed in 1 2; do
    echo "tx_lane: running NUM_CLASSES=$classes seed=$seed"
    "$out/classes_$classes/Vtx_lane_tb" +verilator+seed+$seed | tee "$out/run_${classes}_$seed.log"
    grep -q "^BENCH PASS" "$out/run_${classes}_$seed.log"
  done
done
echo "tx_lane: every run passed"
