#!/usr/bin/env bash
# The grade's limits against the locked ones, then three bad copies that the
# comparison must refuse.
set -euo pipefail
cd "$(dirname "$0")/../.."

base=signoff/mfnr.limits.toml
grade=signoff/mfnr_g125.limits.toml
period=0.800
compare() { python3 scripts/compare_grade_limits.py "$base" "$1" --period-ns "$period"; }

compare "$grade"

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# BAD COPIES
sed 's/uncertainty_ns = \[0.008, 0.030\]/uncertainty_ns = [0.008, 0.020]/' "$grade" > "$scratch/uncertainty.toml"
sed 's/period_ns = 0.800/period_ns = 0.810/' "$grade" > "$scratch/period.toml"
sed '/^\[limits\]/,/^ir_drop_pct/d' "$grade" > "$scratch/limits.toml"

for bad in uncertainty period limits; do
  if cmp -s "$grade" "$scratch/$bad.toml"; then
    echo "FAIL the bad copy '$bad' equals the grade's file, so it tests nothing"
    exit 1
  fi
  if compare "$scratch/$bad.toml" > "$scratch/$bad.log"; then
    cat "$scratch/$bad.log"
    echo "FAIL the comparison passed the bad copy '$bad'"
    exit 1
  fi
  echo "refused as expected: $bad ($(grep -c '^FAIL' "$scratch/$bad.log") failure lines)"
done
echo "PASS grade limits"
