#!/usr/bin/env bash
# Builds the top-level testbench in Verilator with the macro models of
# MACRO_MODELS (tb/macros_unknown unless set) and runs every test of
# design.json, from the project's root.
set -euo pipefail
cd "$(dirname "$0")/.."

models=${MACRO_MODELS:-tb/macros_unknown}
out=build/unknown_read/bench_$(basename "$models")
mkdir -p "$out"

if ! command -v verilator > /dev/null; then
  echo "FAIL build: no verilator"
  exit 1
fi

# SOURCES
# The bench's own macro models are swapped for those of $models.
if ! mapfile -t files < <(python3 -c '
import json, os, sys
design = json.load(open("design.json"))
models = sys.argv[1]
for name in design["files"] + design["bench"]["files"]:
    if os.path.dirname(name) == "tb/macros":
        name = os.path.join(models, os.path.basename(name))
    print(name)' "$models") || [ "${#files[@]}" -eq 0 ]; then
  echo "FAIL build: cannot read design.json"
  exit 1
fi
for file in "${files[@]}"; do
  if [ ! -r "$file" ]; then
    echo "FAIL build: cannot read $file"
    exit 1
  fi
done

# BUILD
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 \
    --top-module mfnr_tb --Mdir "$out/obj" -o bench "${files[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL build"
  exit 1
fi

# RUNS
if ! mapfile -t tests < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || [ "${#tests[@]}" -eq 0 ]; then
  echo "FAIL no tests in design.json"
  exit 1
fi

run() {
  local test=$1
  local log=$2
  local status=0
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" +verilator+seed+1 $test +period_ns=0.8888 > "$log" 2>&1 || status=$?
  echo "$status" > "$log.status"
}

logs=()
for test in "${tests[@]}"; do
  log="$out/$(echo "${test#+}" | tr -c 'a-z0-9=_\n' '_').log"
  logs+=("$log")
  rm -f "$log.status"
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do
    wait -n || true
  done
  run "$test" "$log" &
done
wait

# RESULTS
# Verilator's own closing lines start with "- ", so the last line of the
# bench is the last line without that mark.
failed=0
for i in "${!tests[@]}"; do
  log=${logs[$i]}
  status=$(cat "$log.status" 2> /dev/null || echo none)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1 || true)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "PASS ${tests[$i]}"
  else
    echo "FAIL ${tests[$i]} (exit $status)"
    grep -E "FAIL|ERROR|Error|Assertion" "$log" | head -5 || true
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "$failed of ${#tests[@]} runs failed with the models of $models"
  exit 1
fi
echo "all ${#tests[@]} runs passed with the models of $models"
