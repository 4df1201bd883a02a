#!/usr/bin/env bash
# Data SRAMs read-enabled on every access
# Rerun: bash tests/cases/protocol/sram_write_through.sh BROKEN_RTL_DIR, then
# bash tests/protocol/run.sh BROKEN_RTL_DIR OUT_DIR, which must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$1"
cp "$root"/rtl/*.sv "$1"/

# Tie the data macro's read enable high, so that every write is a write-through
sed -i 's/\.A_REN *(enable & ~write)/.A_REN       (1'"'"'b1)/' "$1/ftm_sram_1024x64.sv"
echo "sram_write_through: $(diff "$root/rtl/ftm_sram_1024x64.sv" "$1/ftm_sram_1024x64.sv" | grep -c '^>') line changed in $1/ftm_sram_1024x64.sv"
