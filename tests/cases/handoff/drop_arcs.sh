#!/usr/bin/env bash
# Timing model without the arcs of one input
# Rerun: bash tests/cases/handoff/drop_arcs.sh build/handoff/freesia_tm_slow_1p08V_125C.lib BROKEN_DIR/freesia_tm_slow_1p08V_125C.lib,
# then HANDOFF_CORNER=slow_1p08V_125C HANDOFF_LIBERTY=BROKEN_DIR/freesia_tm_slow_1p08V_125C.lib
# HANDOFF_SDC=build/handoff/freesia_tm_func.sdc sta -exit scripts/handoff_check_liberty.tcl, which must fail.
set -euo pipefail

# Drop every timing group of rx0_valid
awk '
  /^    pin\("rx0_valid"\) \{$/ { inside = 1 }
  inside && /^      timing\(\) \{$/ { skip = 1 }
  !skip { print }
  skip && /^      \}$/ { skip = 0 }
  inside && /^    \}$/ { inside = 0 }
' "$1" > "$2"
echo "drop_arcs: wrote $2 without the arcs of rx0_valid ($(grep -c 'timing()' "$1") timing groups, now $(grep -c 'timing()' "$2"))"
