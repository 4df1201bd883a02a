#!/usr/bin/env bash
# Cell count of a plain synthesis
set -euo pipefail

# Read the arguments
root=$(cd "$(dirname "$0")/.." && pwd)
classes=${1:-4}
out=${2:-$root/build/count}
mkdir -p "$out"
cd "$root"

# Find the libraries and the RTL
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export TMPDIR=/tmp

# Map to the slow library with the default ABC script
echo "count_cells: synthesising with NUM_CLASSES=$classes"
yosys -q -l "$out/count_$classes.log" -p "
  read_liberty -lib $lib;
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib;
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib;
  read_slang $rtl --top freesia_tm -G NUM_CLASSES=$classes;
  synth -top freesia_tm;
  dfflibmap -liberty $lib;
  abc -liberty $lib;
  opt_clean;
  tee -o $out/stat_$classes.txt stat -liberty $lib"

# Print cells, flops and area
cells=$(awk '/ cells$/ {print $1; exit}' "$out/stat_$classes.txt")
flops=$(awk '/sg13g2_dfrbpq_1$/ {print $1; exit}' "$out/stat_$classes.txt")
area=$(awk '/Chip area for module/ {print $NF; exit}' "$out/stat_$classes.txt")
echo "count_cells: NUM_CLASSES=$classes cells $cells flops $flops area $area"
