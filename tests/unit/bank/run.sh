#!/usr/bin/env bash
# Bank and scrubber unit testbench under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/bank}
mkdir -p "$out"
cd "$root"

srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl="rtl/ftm_pkg.sv rtl/ftm_hsiao_decoder.sv rtl/ftm_sram_1024x64.sv rtl/ftm_sram_1024x16.sv
     rtl/ftm_bank.sv rtl/ftm_scrubber.sv"

# Build with the kit's functional SRAM models
echo "bank: building"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top bank_tb --Mdir "$out/obj" \
  $models $rtl tests/unit/bank/bank_tb.sv \
  > "$out/build.log" 2>&1

# Run with two seeds
for seed in 1 2; do
  echo "bank: running seed=$seed"
  "$out/obj/Vbank_tb" +verilator+seed+$seed | tee "$out/run_$seed.log"
  grep -q "^BENCH PASS" "$out/run_$seed.log"
done
echo "bank: every run passed"
