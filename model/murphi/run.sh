#!/bin/bash
# Freesia-TM protocol models

# Each run builds one configuration of a model, with some constants
# replaced, and must finish within five minutes. Runs of the
# specification's rules must find no error. Each variant run must find
# the counterexample that decided the rule it breaks.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_SECONDS:-300}
threads=${MODEL_THREADS:-2}
failures=0
mkdir -p "$build"

# Build and run one configuration
run_model() {
  local name=$1
  local model=$2
  local expect=$3
  shift 3
  local source="$build/$name.m"
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    sed -i -E "s/^  (${setting%%=*}): .*;/  \1: ${setting#*=};/" "$source"
  done
  echo "model $name: building"
  if ! rumur --threads "$threads" --deadlock-detection stuck "$source" -o "$build/$name.c" > "$build/$name.gen.log" 2>&1; then
    echo "model $name: FAIL (rumur, see $build/$name.gen.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "model $name: FAIL (cc, see $build/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi
  echo "model $name: checking"
  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" "$build/$name.log" | tail -n 1 | sed -E 's/^[[:space:]]+//; s/ rules fired in [0-9]+s\./ rules fired/')
  local found
  found=$(grep -A 2 "error trace for the error" "$build/$name.log" | sed -n 3p | sed -E 's/^[[:space:]]+//')
  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL (time-out after $limit s)"
    failures=$((failures + 1))
  elif [ -z "$expect" ]; then
    if grep -q "No error found" "$build/$name.log"; then
      echo "model $name: PASS ($states, $seconds s)"
    else
      echo "model $name: FAIL ($found; trace in $build/$name.log)"
      failures=$((failures + 1))
    fi
  else
    if [ "$found" = "$expect" ]; then
      echo "model $name: PASS (variant finds \"$found\", $states, $seconds s)"
    else
      echo "model $name: FAIL (variant expected \"$expect\", found \"$found\")"
      failures=$((failures + 1))
    fi
  fi
}

# Check the specification's rules
run_model messages_faults messages "" PACKETS_PER_LANE=2 NUM_PACKETS=3 SCRUBS=0
run_model messages_scrub messages ""
run_model messages_spill messages "" NUM_CELLS=5 CACHE_DEPTH=3 FAULTS=0 SCRUBS=0
run_model pipeline pipeline ""

# Check that each variant still finds its counterexample
run_model messages_answer_late messages "link read before its write landed" \
  FAULTS=0 SCRUBS=0 ANSWER_AT_DEQUEUE=false
run_model messages_spill_in_refill messages "block write lands on a cell in use" \
  NUM_CELLS=5 CACHE_DEPTH=3 FAULTS=0 SCRUBS=0 SPILL_WAITS_FOR_REFILL=false
run_model messages_refill_in_spill messages "block copy write lands on a cell in use" \
  FAULTS=0 SCRUBS=0 REFILL_WAITS_FOR_SPILL=false
run_model pipeline_answer_late pipeline "link read half old and half new" \
  ANSWER_AT_DEQUEUE=false
run_model pipeline_free_early pipeline "link write selected on a reused cell" \
  HOLD_FREES=false
run_model pipeline_scrub_reread pipeline "scrub write-back overwrites newer data" \
  ONE_SCRUB_PER_BANK=false

if [ "$failures" -ne 0 ]; then
  echo "models: $failures run(s) failed"
  exit 1
fi
echo "models: all runs passed"
