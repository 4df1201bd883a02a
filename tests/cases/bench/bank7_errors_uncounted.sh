#!/usr/bin/env bash
# Read errors of bank 7 left out of ECC_SBE and ECC_DBE
# Rerun: bash tests/cases/bench/bank7_errors_uncounted.sh BROKEN_RTL_DIR, then
# bash tests/protocol/run.sh BROKEN_RTL_DIR OUT_DIR races, which must fail on
# the count of single errors found.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$1"
cp "$root"/rtl/*.sv "$1"/

# Stop the error capture loop one bank short
sed -i 's/for (int b = 0; b < NUM_BANKS; b++) begin/for (int b = 0; b < NUM_BANKS - 1; b++) begin/' "$1/ftm_regs.sv"
echo "bank7_errors_uncounted: $(diff "$root/rtl/ftm_regs.sv" "$1/ftm_regs.sv" | grep -c '^>') line changed in $1/ftm_regs.sv"
