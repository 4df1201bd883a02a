#!/usr/bin/env bash
# Abstract without one signal pin and one supply tap
# Rerun: bash tests/cases/handoff/drop_pin.sh build/handoff/freesia_tm.lef BROKEN_LEF, then
# HANDOFF_LEF=BROKEN_LEF HANDOFF_NETLIST=build/handoff/freesia_tm.v HANDOFF_TAPS=build/handoff/power_taps.toml
# openroad -exit -no_init scripts/handoff_check_lef.tcl, which must fail.
set -euo pipefail

# Drop the pin tx0_valid and the first port of VSS
awk '
  /^  PIN tx0_valid$/ { skip = 1 }
  /^  PIN VSS$/ { supply = 1 }
  supply && /^    PORT$/ && !dropped { port = 1 }
  !skip && !port { print }
  /^  END tx0_valid$/ { skip = 0 }
  port && /^    END$/ { port = 0; dropped = 1 }
' "$1" > "$2"
echo "drop_pin: wrote $2 without tx0_valid and one VSS tap ($(wc -l < "$1") lines, now $(wc -l < "$2"))"
