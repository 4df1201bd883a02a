#!/usr/bin/env bash
# Scan shift simulation under Verilator
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: bash tests/scan/run.sh NETLIST CHAIN_DESCRIPTION OUT_DIR" >&2
  exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
out=$3
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
export TMPDIR=/tmp

# Take the cell models from the kit's Liberty
# Yosys leaves out the two clock gates, whose function is a state table, so the bench brings its own.
echo "scan: cell models from the kit's Liberty"
yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  write_verilog -noattr $out/cells.v"

# Stand empty modules in for the SRAMs
# The SRAMs are disabled in scan mode and their outputs are not used on the way through a chain.
echo "scan: SRAM stand-ins"
yosys -q -l "$out/srams.log" -p "
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib;
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib;
  write_verilog -blackboxes $out/srams.v"

# Read the chain table from the description
echo "scan: chains from $chains"
awk '/^[0-9]+ +scan_in\[[0-9]+\] +scan_out\[[0-9]+\]/ {print $1, $4, $5}' "$chains" > "$out/chains.txt"
if [ "$(wc -l < "$out/chains.txt")" -ne 16 ]; then
  echo "scan: $chains does not list 16 chains" >&2
  exit 1
fi

# Build the bench
echo "scan: building with Verilator"
verilator --binary --timing -j 4 -O1 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_tb --Mdir "$out/obj" -o scan_tb \
  "$out/cells.v" "$out/srams.v" "$here/sg13g2_lgcp_1.sv" "$here/sg13g2_slgcp_1.sv" \
  "$netlist" "$here/scan_tb.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  exit 1
}

# Shift every chain
echo "scan: shifting"
"$out/obj/scan_tb" +chains="$out/chains.txt" +verilator+seed+1 +verilator+rand+reset+2 | tee "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
