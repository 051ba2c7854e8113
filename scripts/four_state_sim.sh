#!/bin/bash
set -euo pipefail
netlist=$1
work=$2

if [[ ! -r $netlist ]]; then
  echo "FAIL cannot read $netlist"
  exit 1
fi
if [[ -z ${SIMULATOR:-} ]]; then
  echo "FAIL no four-state simulator named in SIMULATOR"
  exit 1
fi
mkdir -p "$work"
macro_models=${MACRO_MODELS:-tb/macros}

# CELL MODELS
# The kit's models are written for its RVT cells alone, so run-time copies
# carry the LVT and SLVT names of the netlist.
models=$PLATFORM_DIR/verilog/stdcell
for flavor in L SL; do
  for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file"
  done > "$work/cells_$flavor.v"
done

{
  echo "$work/cells_L.v"
  echo "$work/cells_SL.v"
  ls "$macro_models"/*.sv
  echo "$netlist"
  echo scripts/four_state_sim.sv
} > "$work/files.f"

# The run starts from unknown state, with the cells' timing paths off.
$SIMULATOR --top four_state_sim -nospecify -f "$work/files.f"
