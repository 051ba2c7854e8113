#!/usr/bin/env bash
# Builds the bench with the occupancy monitors bound in, from the project's root.
set -euo pipefail
cd "$(dirname "$0")/../.."

# OCCUPANCY_RUNS replaces the bench's runs (separated by ';'), and
# OCCUPANCY_CASES names a folder whose tests/cases the runs read instead.
out=$(realpath -m "${OCCUPANCY_OUT:-build/occupancy}")
cases=$(realpath -m "${OCCUPANCY_CASES:-.}")
jobs=${OCCUPANCY_JOBS:-4}
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
mkdir -p "$out"

mapfile -t files < <(python3 -c '
import json
d = json.load(open("design.json"))
for f in d["files"] + d["bench"]["files"]:
    print(f)')
if [ -n "${OCCUPANCY_RUNS:-}" ]; then
  mapfile -t runs < <(printf '%s\n' "$OCCUPANCY_RUNS" | tr ';' '\n')
else
  mapfile -t runs < <(python3 -c '
import json
for p in json.load(open("design.json"))["bench"]["plusargs"]:
    print(p)')
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# BUILD
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module "$top" \
    --Mdir "$out/obj" -o bench "${files[@]}" tests/occupancy/occupancy.sv "$@" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "FAIL build"
  exit 1
fi

# RUNS
rm -f "$out"/run_*.log
for i in "${!runs[@]}"; do
  printf '%s\n' "$i ${runs[$i]}"
done | xargs -P "$jobs" -L 1 bash -c '
  index=$1; shift
  cd "'"$cases"'"
  "'"$out"'/obj/bench" "$@" +period_ns='"$period"' > "'"$out"'/run_$index.log" 2>&1 || true' _

# TABLE
python3 - "$out" "${runs[@]}" <<'PY'
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])
runs = sys.argv[2:]
table = {}
failed = []
for index, name in enumerate(runs):
    log = out / f"run_{index}.log"
    text = log.read_text() if log.exists() else ""
    lines = text.splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in text or "Assertion failed" in text or "%Error" in text:
        failed.append(name)
    found = re.findall(r"^OCCUPANCY (\S+) (\S+) (\d+)$", text, re.M)
    if not found:
        failed.append(name + " (no occupancy lines)")
    for group, unit, value in found:
        group = re.sub(r"^.*\.(u_pipe_[ab])\.g_lane\[(\d)\]\.u_lane\.u_reorder\.u_occupancy$",
                       r"reorder.\1.lane\2", group)
        table.setdefault((group, unit), {})[name] = int(value)

short = [re.sub(r"\+test=(\S+).*", r"\1", r) for r in runs]
print(f"{'group':34} {'unit':22} {'max':>5}  " + " ".join(f"{s[:8]:>8}" for s in short))
for (group, unit), values in sorted(table.items()):
    row = [values.get(r) for r in runs]
    peak = max(v for v in row if v is not None)
    print(f"{group:34} {unit:22} {peak:5d}  " + " ".join(f"{'-' if v is None else v:>8}" for v in row))
for name in runs:
    figure = re.findall(r"FIGURE tile_cycles (\S+)", (out / f"run_{runs.index(name)}.log").read_text())
    if figure:
        print(f"tile_cycles {figure[-1]} ({name})")
if failed:
    print("FAIL runs: " + ", ".join(failed))
    sys.exit(1)
print(f"PASS {len(runs)} runs")
PY
