#!/usr/bin/env bash
# Occupancy runs of the bench on the stress cases, from the project's root.
set -euo pipefail
cd "$(dirname "$0")/../.."

python3 tests/occupancy/stress_cases.py --out build/occupancy_stress_cases
OCCUPANCY_OUT=build/occupancy_stress OCCUPANCY_CASES=build/occupancy_stress_cases \
OCCUPANCY_RUNS="+test=workload +case=n1_long;+test=seam +case=n1_long;+test=noise +case=n1_long +seed=3;\
+test=n1_small +case=strip_ends;+test=apb_traffic +case=strip_ends +seed=5;+test=noise +case=strip_ends +seed=4" \
  bash tests/occupancy/run.sh "$@"
