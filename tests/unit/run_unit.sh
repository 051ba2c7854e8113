#!/usr/bin/env bash
# Builds and runs the unit benches in Verilator, from the project's root.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit
mkdir -p "$out"
common="rtl/mfnr_pkg.sv rtl/mfnr_clock_gate.sv rtl/mfnr_sync.sv tb/cells/ICGx2_ASAP7_75t_SL.sv tb/cells/INVx1_ASAP7_75t_L.sv tb/cells/AO22x1_ASAP7_75t_L.sv"
passed=0
failed=0

build() {
  local top=$1
  shift
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "$top" --Mdir "$out/$top" -o "$top" $common "$@" > "$out/$top.build.log" 2>&1; then
    tail -20 "$out/$top.build.log"
    echo "FAIL build $top"
    exit 1
  fi
}

run() {
  local top=$1
  shift
  local log
  log="$out/$top$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
  "$out/$top/$top" "$@" > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|Assertion failed|%Error" "$log"; then
    echo "pass $top $*"
    passed=$((passed + 1))
  else
    echo "FAIL $top $*"
    grep -E "FAIL|Error|Assertion|got" "$log" | head -5 || true
    failed=$((failed + 1))
  fi
}

# OVERLAP-ADD AND OUTPUT
python3 tests/unit/ola_cases.py "$out/ola" --seed 1
build mfnr_ola_tb tb/macros/fakeram_256x64.sv rtl/mfnr_sram_256x64.sv rtl/mfnr_ola.sv rtl/mfnr_axis_out.sv \
  tests/unit/mfnr_ola_tb.sv
run mfnr_ola_tb +cases=$out/ola
run mfnr_ola_tb +cases=$out/ola +stall=95
run mfnr_ola_tb +cases=$out/ola +stride=1 +gap=1 +latency=20 +stall=20

# REGISTERS AND CROSSING
build mfnr_apb_regs_tb rtl/mfnr_reset_sync.sv rtl/mfnr_apb_regs.sv tests/unit/mfnr_apb_regs_tb.sv
run mfnr_apb_regs_tb
run mfnr_apb_regs_tb +clk_ns=7 +pclk_ns=3

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
