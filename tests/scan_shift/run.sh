#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

input=${1:-build/flow/4_scan.odb}
report=${CHAIN_REPORT:-$(dirname "$input")/reports/scan_chains.txt}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
here=tests/scan_shift

# INPUTS
[ -f "$input" ] || fail "missing $input"
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not on PATH"
done
kit_models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
macro_models=$(ls tests/models/*.v 2> /dev/null) || fail "no macro models in tests/models"
for file in $kit_models $macro_models $here/scan_flops.v $here/scan_shift_tb.sv $here/trace_chains.py; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p build/scan_shift || fail "cannot create build/scan_shift"
work=$(mktemp -d build/scan_shift/run.XXXXXX) || fail "cannot create a work folder"
trap '[ -n "${keep:-}" ] && [ -n "$(ls -A "$work")" ] || rm -rf "$work"' EXIT
keep=1

# NETLIST
case "$input" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not on PATH"
    SCAN_DATABASE=$input SCAN_NETLIST=$work/netlist.v QT_QPA_PLATFORM=offscreen \
      timeout 300 openroad -exit -no_init -threads 3 $here/write_netlist.tcl > "$work/write.log" 2>&1 \
      || fail "write_verilog failed on $input, see $work/write.log"
    netlist=$work/netlist.v
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "$input is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

# CHAINS
# Lengths and parities come from the netlist's own SI and QN connections.
if [ -f "$report" ]; then
  trace=$(python3 $here/trace_chains.py "$netlist" "$work/chains.svh" --report "$report" 2>&1) || fail "$(echo "$trace" | tail -1)"
else
  echo "scan_shift: no chain report at $report, chain order not cross-checked"
  trace=$(python3 $here/trace_chains.py "$netlist" "$work/chains.svh" 2>&1) || fail "$(echo "$trace" | tail -1)"
fi
lengths=$(echo "$trace" | sed -n 's/^lengths \([0-9 ]*\),.*/\1/p')
[ -n "$lengths" ] || fail "no chain lengths from the trace"

# SIMULATION
# The kit ships RVT models only, and LVT and SLVT cells share their function.
# Scan flops go through scan_flops.v, which adds a clock-to-output delay.
sed -E -e 's/\b(SDFHx[1-4])_ASAP7_75t_(R|L|SL)\b/\1_delayed/g' \
  -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_sim.v"

# Icarus declines the kit models' ifnone specify paths with "sorry", which
# carries no function.
timeout 600 iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/sim" $here/scan_flops.v $kit_models \
  $macro_models "$work/netlist_sim.v" $here/scan_shift_tb.sv > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$work/compile.log" | head -10; fail "compile error, see $work/compile.log"; }

timeout 1200 vvp -n "$work/sim" > "$work/run.log" 2>&1
status=$?
result=$(grep -E "^SCAN_SHIFT (PASS|FAIL)" "$work/run.log" | tail -1)
[ $status -ne 124 ] || fail "simulation timed out after 1200 s"
[ $status -eq 0 ] || fail "simulator exit $status $result"
case "$result" in
  "SCAN_SHIFT PASS "*)
    keep=
    echo "scan_shift: PASS chains 8, lengths $lengths, $(echo "$result" | sed 's/^SCAN_SHIFT PASS //')"
    ;;
  "SCAN_SHIFT FAIL "*)
    fail "${result#SCAN_SHIFT FAIL }, see $work"
    ;;
  *)
    tail -5 "$work/run.log"
    fail "no result line, see $work/run.log"
    ;;
esac
