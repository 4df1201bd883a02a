#!/usr/bin/env bash
# Top-level bench with SRAM access checks under Verilator
# Usage: bash tests/protocol/run.sh [RTL_DIR] [OUT_DIR] [TEST ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/protocol}
shift $(($# < 2 ? $# : 2))
tests=("${@:-workload}")
mkdir -p "$out"
cd "$root"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
        $srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Take the RTL files of design.json from the given folder
rtl=$(python3 -c 'import json, os, sys
print(" ".join(os.path.join(sys.argv[1], os.path.basename(f)) for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

# Build with the kit's cell and functional SRAM models
echo "protocol: building from $rtl_dir"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
  --top freesia_tm_protocol_tb --Mdir "$out/obj" -Itb -Imodel \
  $models $rtl model/ftm_model_pkg.sv tb/freesia_tm_tb.sv \
  tests/protocol/ftm_sram_protocol.sv tests/protocol/freesia_tm_protocol_tb.sv \
  > "$out/build.log" 2>&1

# Run each test from a start of all ones, as the mutant runs do
status=0
for test in "${tests[@]}"; do
  echo "protocol: running test=$test"
  "$out/obj/Vfreesia_tm_protocol_tb" +verilator+seed+1 +verilator+rand+reset+1 +test="$test" +period_ns=10 \
    > "$out/$test.log" 2>&1 || true
  grep -E "^BENCH|^\[.*\] sram:" "$out/$test.log" || true
  if [ "$(grep -v '^- ' "$out/$test.log" | tail -1)" != "BENCH PASS" ]; then
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "protocol: every run passed"
else
  echo "protocol: a run failed, see $out"
fi
exit $status
