#!/usr/bin/env bash
# Four-state reset check under Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/fourstate}
mkdir -p "$out"
cd "$root"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export TMPDIR=/tmp

# Elaborate the RTL into plain Verilog, since Icarus reads no packed struct arrays
echo "fourstate: elaborating the RTL"
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib;
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib;
  read_slang $rtl --top freesia_tm;
  proc;
  opt_clean;
  pmuxtree;
  bwmuxmap;
  write_verilog -noattr $out/freesia_tm_elaborated.v"

# Compile with the kit's cell and SRAM models
echo "fourstate: compiling"
iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s fourstate_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  "$out/freesia_tm_elaborated.v" tests/fourstate/fourstate_tb.sv 2>&1 | grep -v "sorry: ifnone" || true
test -s "$out/fourstate.vvp"

# Run the clean case, which must pass
echo "fourstate: running with defined inputs"
vvp -n "$out/fourstate.vvp" | tee "$out/clean.log"
grep -q "^FOURSTATE PASS" "$out/clean.log"

# Run with unknown inputs, which must fail
echo "fourstate: running with unknown inputs, expecting a failure"
vvp -n "$out/fourstate.vvp" +bad_input | tee "$out/bad.log"
if grep -q "^FOURSTATE PASS" "$out/bad.log"; then
  echo "fourstate: the check did not catch unknown inputs"
  exit 1
fi
grep -q "^FOURSTATE FAIL" "$out/bad.log"
echo "fourstate: clean run passed and the bad input was caught"
