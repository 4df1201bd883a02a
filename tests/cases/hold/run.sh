#!/usr/bin/env bash
# Hold-share check on small databases
# Rerun: bash tests/cases/hold/run.sh OUT_DIR, or make hold-share-cases. It builds each case with
# tests/cases/hold/hold_cells.tcl, runs scripts/hold_share.tcl on it and fails when a case does not
# give the verdict named below. A case fails the check only with a FAIL figure, not by a crash.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-build/cases/hold}
mkdir -p "$out"
status=0

# Build and judge each case
for entry in repair:FAIL mend:FAIL under:PASS; do
  name=${entry%%:*}
  expected=${entry##*:}
  echo "hold_cases: building $name"
  if ! CASE_HOLD=$name CASE_ODB=$out/$name.odb openroad -exit -no_init -no_splash -threads 1 \
      "$root/tests/cases/hold/hold_cells.tcl" > "$out/$name.log" 2>&1; then
    echo "hold_cases: MISS $name could not be built, see $out/$name.log"
    status=1
    continue
  fi
  grep '^hold_cells:' "$out/$name.log" || true

  echo "hold_cases: judging $name"
  HOLD_ODB=$out/$name.odb HOLD_MODES=$root/tests/cases/hold/registers.sdc \
    openroad -exit -no_init -no_splash "$root/scripts/hold_share.tcl" > "$out/$name.share.log" 2>&1 || true
  grep '^hold_share:' "$out/$name.share.log" || true
  verdict=none
  if grep -Eq '^hold_share: FAIL registers [0-9.]+%' "$out/$name.share.log"; then
    verdict=FAIL
  elif grep -q '^hold_share: PASS in every mode' "$out/$name.share.log"; then
    verdict=PASS
  fi
  if [[ $verdict == "$expected" ]]; then
    echo "hold_cases: $name gives $verdict, as it must"
  else
    echo "hold_cases: MISS $name gives $verdict, where $expected was expected"
    status=1
  fi
done

exit $status
