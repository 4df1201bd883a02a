#!/usr/bin/env bash
# Parasitics without the first net
# Rerun: bash tests/cases/handoff/drop_net.sh build/signoff/freesia_tm/parasitics/slow_1p08V_125C.spef BROKEN_SPEF, then
# HANDOFF_ODB=build/flow/results/ihp-sg13g2/freesia_tm/eco/6_final.odb HANDOFF_CORNER=slow_1p08V_125C
# HANDOFF_SPEF=BROKEN_SPEF HANDOFF_LIBERTY=BROKEN_LIB openroad -exit -no_init scripts/handoff_liberty.tcl, which must fail.
set -euo pipefail

# Drop the first D_NET section
awk '
  /^\*D_NET / { nets++ }
  nets == 1 && !done { if (/^\*END/) { done = 1 }; next }
  { print }
' "$1" > "$2"
echo "drop_net: wrote $2 without the first net ($(grep -c '^\*D_NET' "$2") nets left)"
