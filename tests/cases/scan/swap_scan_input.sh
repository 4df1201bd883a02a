#!/usr/bin/env bash
# Netlist with two scan inputs swapped
# Rerun: bash tests/cases/scan/swap_scan_input.sh NETLIST BROKEN_NETLIST, then
# bash tests/scan/run.sh BROKEN_NETLIST CHAIN_DESCRIPTION OUT_DIR, which must fail.
set -euo pipefail

# Swap the nets on the first two SCD pins of the netlist
awk '
  /\.SCD\(/ && found < 2 {
    found++
    match($0, /\.SCD\([^)]*\)/)
    pin[found] = substr($0, RSTART, RLENGTH)
    line[found] = NR
  }
  { text[NR] = $0 }
  END {
    for (number = 1; number <= NR; number++) {
      if (number == line[1]) {
        sub(/\.SCD\([^)]*\)/, pin[2], text[number])
      } else if (number == line[2]) {
        sub(/\.SCD\([^)]*\)/, pin[1], text[number])
      }
      print text[number]
    }
  }' "$1" > "$2"
echo "swap_scan_input: swapped $(diff "$1" "$2" | grep -c '^<') scan input connections into $2"
