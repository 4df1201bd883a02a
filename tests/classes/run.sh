#!/usr/bin/env bash
# Top-level bench at another class count under Verilator
# Usage: bash tests/classes/run.sh [CLASSES] [OUT_DIR] [RTL_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
classes=${1:-8}
out=${2:-$root/build/classes}
rtl_dir=$(cd "${3:-$root/rtl}" && pwd)
mkdir -p "$out"
cd "$root"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
        $srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Take the RTL files and the runs of design.json
rtl=$(python3 -c 'import json, os, sys
print(" ".join(os.path.join(sys.argv[1], os.path.basename(f)) for f in json.load(open("design.json"))["files"]))' "$rtl_dir")
mapfile -t runs < <(python3 -c 'import json
for run in json.load(open("design.json"))["bench"]["plusargs"]:
    print(run)')

# Build with the class count as the design's parameter
echo "classes: building with NUM_CLASSES=$classes from $rtl_dir"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
  +define+TB_NUM_CLASSES=$classes --top freesia_tm_tb --Mdir "$out/obj" -Itb -Imodel \
  $models $rtl model/ftm_model_pkg.sv tb/freesia_tm_tb.sv \
  > "$out/build.log" 2>&1

# Run every run of the bench
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  echo "classes: running $run"
  # shellcheck disable=SC2086
  "$out/obj/Vfreesia_tm_tb" +verilator+seed+1 $run +period_ns=10 > "$out/$name.log" 2>&1 || true
  grep -E "^BENCH|classes, route entries" "$out/$name.log" || true
  if [ "$(grep -v '^- ' "$out/$name.log" | tail -1)" != "BENCH PASS" ]; then
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "classes: every run passed with NUM_CLASSES=$classes"
else
  echo "classes: a run failed with NUM_CLASSES=$classes, see $out"
fi
exit $status
