#!/usr/bin/env bash
# AHB error shape check after scan shift
# Usage: bash tests/cases/bench/error_shape_after_shift.sh OUT_DIR [MONITOR]
# Runs tests/cases/bench/error_shape_tb.sv on tb/ftm_tb_ahb_monitor.svh, or on
# the MONITOR file given, and compares each trace's verdict with the expected one.
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: bash tests/cases/bench/error_shape_after_shift.sh OUT_DIR [MONITOR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
monitor=$(realpath "${2:-$root/tb/ftm_tb_ahb_monitor.svh}")
mkdir -p "$out/inc"
cp "$monitor" "$out/inc/ftm_tb_ahb_monitor.svh"

# Build the bench
echo "error_shape: building on $monitor"
verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style --top-module error_shape_tb \
  --Mdir "$out/obj" -o error_shape_tb -I"$out/inc" "$root/tests/cases/bench/error_shape_tb.sv" \
  > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

# Run every trace and compare the verdict
status=0
for entry in shift_exit:PASS missing_first:FAIL missing_first_after_shift:FAIL; do
  trace=${entry%%:*}
  expected=${entry##*:}
  "$out/obj/error_shape_tb" +trace="$trace" > "$out/$trace.log" 2>&1 || true
  if grep -q "^BENCH FAIL" "$out/$trace.log"; then
    verdict=FAIL
  elif [ "$(grep -v '^- ' "$out/$trace.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ]; then
    verdict=PASS
  else
    verdict=CRASH
  fi
  echo "error_shape: $trace $verdict, expected $expected"
  grep "^BENCH FAIL" "$out/$trace.log" || true
  if [ "$verdict" != "$expected" ]; then
    status=1
  fi
done
exit $status
