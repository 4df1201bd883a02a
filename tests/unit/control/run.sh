#!/usr/bin/env bash
# Control unit testbench under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/control}
mkdir -p "$out"
cd "$root"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="rtl/ftm_pkg.sv rtl/ftm_sync.sv rtl/ftm_reset_sync.sv rtl/ftm_clock_gate.sv rtl/ftm_clock_mux.sv
     rtl/ftm_test_ctrl.sv rtl/ftm_ahb_slave.sv rtl/ftm_ahb_bridge.sv rtl/ftm_regs.sv rtl/ftm_scheduler.sv"

# Build and run with the full and the smallest class count
for classes in 8 4; do
  echo "control: building with NUM_CLASSES=$classes"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top ctrl_tb -GNUM_CLASSES=$classes --Mdir "$out/classes_$classes" \
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $rtl tests/unit/control/ctrl_tb.sv \
    > "$out/build_$classes.log" 2>&1
  for seed in 1 2; do
    echo "control: running NUM_CLASSES=$classes seed=$seed"
    "$out/classes_$classes/Vctrl_tb" +seed=$seed | tee "$out/run_${classes}_$seed.log"
    grep -q "^BENCH PASS" "$out/run_${classes}_$seed.log"
  done
done
echo "control: every run passed"
