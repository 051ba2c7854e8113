#!/usr/bin/env bash
# Builds the top-level testbench at one lane in Verilator and runs its tests,
# from the project's root. Arguments are the tests to run, as in design.json;
# without them every test of design.json runs.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_lanes1
mkdir -p "$out"

# BUILD
mapfile -t files < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')

if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 -DMFNR_LANES=1 \
    --top-module mfnr_tb --Mdir "$out/obj" -o bench "${files[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL build"
  exit 1
fi

# RUNS
if [ $# -eq 0 ]; then
  mapfile -t tests < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  tests=("$@")
fi

# Up to four tests run at once. The workload's tile_cycles figure is printed,
# not judged, since one lane takes about twice the cycles of two.
run() {
  local test=$1
  local log=$2
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $test +period_ns=0.8888 > "$log" 2>&1 || true
}

logs=()
for test in "${tests[@]}"; do
  log="$out/$(echo "${test#+}" | tr -c 'a-z0-9=_\n' '_').log"
  logs+=("$log")
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do
    wait -n || true
  done
  run "$test" "$log" &
done
wait

failed=0
for i in "${!tests[@]}"; do
  log=${logs[$i]}
  if grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|Assertion failed|%Error" "$log"; then
    echo "pass ${tests[$i]}"
  else
    echo "FAIL ${tests[$i]}"
    grep -E "FAIL|ERROR|Error|Assertion" "$log" | head -5 || true
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" || true
done

if [ "$failed" -ne 0 ]; then
  echo "$failed of ${#tests[@]} tests failed"
  exit 1
fi
echo "all ${#tests[@]} tests passed"
