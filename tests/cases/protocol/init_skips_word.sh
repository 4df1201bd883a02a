#!/usr/bin/env bash
# Initialisation pass that leaves word 0 unwritten
# Rerun: bash tests/cases/protocol/init_skips_word.sh BROKEN_RTL_DIR, then
# bash tests/protocol/run.sh BROKEN_RTL_DIR OUT_DIR, which must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$1"
cp "$root"/rtl/*.sv "$1"/

# Drop the pass's write to address 0 in every bank
sed -i 's/request_valid\[b\] <= running;/request_valid[b] <= running \&\& (addr != '"'"'0);/' "$1/ftm_init.sv"
echo "init_skips_word: $(diff "$root/rtl/ftm_init.sv" "$1/ftm_init.sv" | grep -c '^>') line changed in $1/ftm_init.sv"
