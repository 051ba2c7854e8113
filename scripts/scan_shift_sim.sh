#!/bin/bash
set -euo pipefail
netlist=$1
chains=$2
work=$3

for file in "$netlist" "$chains"; do
  if [[ ! -r $file ]]; then
    echo "FAIL cannot read $file"
    exit 1
  fi
done
mkdir -p "$work"

# CELL MODELS
# The cells' functions come from their Liberty views. The clock gate has no
# function there, so the project's own model stands in for it.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func -ignore_miss_data_latch ${SLOW_CELL_LIBS}; write_verilog -noattr $work/cells.v"

# CHAIN LENGTHS
lengths=()
while read -r chain clock length first last extra; do
  [[ $chain == chain ]] && continue
  if [[ ! $chain =~ ^[0-9]+$ || ! $length =~ ^[1-9][0-9]*$ || -z $last || -n $extra ]]; then
    echo "FAIL line not read in $chains: $chain $clock $length $first $last $extra"
    exit 1
  fi
  lengths+=("+length$chain=$length")
  echo "chain $chain on $clock: $length flops, $first to $last"
done < "$chains"
if [[ ${#lengths[@]} -ne 8 ]]; then
  echo "FAIL $chains lists ${#lengths[@]} chains, not 8"
  exit 1
fi

# BUILD AND RUN
# The netlist is large and the run short, so the model is compiled without
# optimization, which takes most of the build time away.
verilator --binary --timing -j "${THREADS:-6}" --top-module scan_shift_sim \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --Mdir "$work/obj" -o scan_shift_sim \
  "$work/cells.v" tb/cells/ICGx2_ASAP7_75t_SL.sv tb/macros/*.sv "$netlist" scripts/scan_shift_sim.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL the simulation did not build"; exit 1; }
"$work/obj/scan_shift_sim" +verilator+rand+reset+2 "${lengths[@]}"
