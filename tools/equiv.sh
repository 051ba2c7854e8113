#!/usr/bin/env bash
set -euo pipefail
trap 'echo "equiv: FAIL, the command on line $LINENO stopped the step"' ERR

if [ $# -ne 2 ]; then
    echo "usage: tools/equiv.sh DATABASE FOLDER" >&2
    exit 2
fi
for tool in gatesyn laypnr eqcheck; do
    if ! command -v $tool >/dev/null; then
        echo "equiv: FAIL, $tool is not installed"
        exit 1
    fi
done

# The checker refuses paths through a symbolic link, and inputs that lie in
# its own folder, so it runs in the real folder with the inputs one below it.
database=$(realpath "$1")
work=$(realpath -m "$2")
hints=$(realpath "$HINTS_DIR")
pass_file=$work/equivalent.txt
mkdir -p "$work/inputs"
rm -f "$pass_file" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work"/inputs/*.v*

# NETLIST
EQUIV_DB=$database EQUIV_NETLIST=$work/inputs/net.v \
    laypnr -exit tools/equiv_netlist.tcl

# REFERENCE
library_args=()
for lib in $SLOW_LIBS; do
    library_args+=(--lib "$lib")
done
removed_args=()
for port in $EQUIV_REMOVED_OUTPUTS; do
    removed_args+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN" "${library_args[@]}" "${removed_args[@]}" \
    --findings "$work/findings.txt" -o "$work/inputs/ref.v" $RTL_FILES

# X IN THE RTL
# Where the RTL leaves a value open (a case that no item matches, a read past
# the end of an array), synthesis may pick any value, so the netlist is let
# hold any value there.
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt" || true)
golden_x=free
if [ -n "$open_values" ]; then
    golden_x=dont_care
fi

# JOB
quoted() {
    local list=() word
    for word in "$@"; do
        list+=("'$word'")
    done
    local IFS=,
    echo "[${list[*]}]"
}
constants=()
for constant in $EQUIV_CONSTANTS; do
    constants+=("${constant%%=*}: ${constant#*=}")
done
constants_map=$(IFS=,; echo "{${constants[*]}}")

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $(quoted $SLOW_LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
control_rule: off
constants: $constants_map
hints: ['$hints']
budget_wall_s: $EQUIV_BUDGET
threads: $EQUIV_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# RELAXATIONS
echo "equiv: $database against the RTL of $DESIGN"
echo "equiv: inputs held: $EQUIV_CONSTANTS"
echo "equiv: outputs compared on neither side: $EQUIV_REMOVED_OUTPUTS"
echo "equiv: clocks $EQUIV_CLOCKS with control_rule off, so glitches on clocks and resets and the crossings are not checked"
echo "equiv: registers free (mode replace), so each power-up state of the netlist need only match some state of the RTL"
echo "equiv: macros are compared at their pins"
if [ "$golden_x" = dont_care ]; then
    echo "equiv: golden_x dont_care, since the RTL leaves values open:"
    sed 's/^/equiv:   /' <<< "$open_values"
fi

# CHECK
# The wall budget ends the search with exit 2. The timeout is a second guard
# in case the checker overruns its own budget.
status=0
(cd "$work" && timeout $((EQUIV_BUDGET + 60)) eqcheck --config job.yaml) || status=$?
if [ $status -ne 0 ]; then
    case $status in
        1) reason="not equivalent" ;;
        2) reason="no answer within the budget" ;;
        124) reason="timed out" ;;
        *) reason="the check could not run" ;;
    esac
    echo "equiv: FAIL, $reason (exit $status), see $work/eqcheck.log and $work/report.json"
    exit 1
fi
grep -m1 'Verdict:' "$work/eqcheck.log" | sed 's/.*Verdict: //' > "$pass_file" || echo "exit 0" > "$pass_file"
echo "equiv: PASS"
