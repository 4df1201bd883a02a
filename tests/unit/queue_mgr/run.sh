#!/usr/bin/env bash
# Queue manager unit testbench under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/queue_mgr}
mkdir -p "$out"
cd "$root"

rtl="rtl/ftm_pkg.sv rtl/ftm_link_table.sv rtl/ftm_free_list.sv rtl/ftm_queue_mgr.sv"
tests="mixed fill pending lost rate64 rate68"

# Build and run with the full and the smallest class count
for classes in 8 4; do
  echo "queue_mgr: building with NUM_CLASSES=$classes"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top queue_mgr_tb -GNUM_CLASSES=$classes --Mdir "$out/classes_$classes" \
    $rtl tests/unit/queue_mgr/queue_mgr_tb.sv \
    > "$out/build_$classes.log" 2>&1
  for test in $tests; do
    echo "queue_mgr: running NUM_CLASSES=$classes test=$test"
    "$out/classes_$classes/Vqueue_mgr_tb" +test=$test +seed=$classes | tee "$out/run_${classes}_$test.log"
    grep -q "^BENCH PASS" "$out/run_${classes}_$test.log"
  done
done
echo "queue_mgr: every run passed"
