#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || fail "kit cell models not found at $cells"
command -v iverilog > /dev/null || fail "iverilog not on PATH"
command -v python3 > /dev/null || fail "python3 not on PATH"
rtl=$(python3 -c 'import json; import sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}") || fail "${DESIGN_JSON:-design.json} unreadable"
models=$(ls tests/models/*.v 2> /dev/null) || fail "no macro models in tests/models"
for file in $rtl $models tests/reset_x/reset_x_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Icarus skips the RTL's concurrent assertions and declines the kit model's ifnone
# specify paths with "sorry"; neither carries function.
iverilog -g2012 -gsupported-assertions -s reset_x_tb -o "$work/sim" $rtl $models "$cells" tests/reset_x/reset_x_tb.sv \
  > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "compile error"; }

timeout 600 vvp -n "$work/sim" > "$work/run.log" 2>&1
status=$?
result=$(grep -E "^RESET_X (PASS|FAIL)" "$work/run.log" | tail -1)
[ $status -eq 0 ] || fail "simulator exit $status ${result}"
case "$result" in
  "RESET_X PASS"*) echo "reset_x: PASS ${result#RESET_X PASS }" ;;
  "RESET_X FAIL"*) fail "${result#RESET_X FAIL }" ;;
  *) tail -5 "$work/run.log"; fail "no result line" ;;
esac
