#!/usr/bin/env bash
# Receive rate and enqueue delay figures under Verilator
# Usage: bash tests/rates/run.sh [OUT_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rates}
mkdir -p "$out"
cd "$root"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
        $srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Build the whole design with the kit's cell and functional SRAM models
echo "rates: building"
start=$SECONDS
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
  --top rates_tb --Mdir "$out/obj" \
  $models $rtl tests/rates/rates_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
echo "rates: built in $((SECONDS - start)) s"

# Run every measurement, printing each figure as it is made
echo "rates: running"
start=$SECONDS
"$out/obj/Vrates_tb" +verilator+seed+1 +verilator+rand+reset+1 2>&1 | tee "$out/rates.log"
echo "rates: ran in $((SECONDS - start)) s"
grep -q "^RATES DONE" "$out/rates.log"
