#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "handoff_top: FAIL $*"
  exit 1
}

flow_dir=${FLOW_DIR:-build/flow}
views=${HANDOFF_DIR:-$flow_dir/handoff}
out=${OUT:-$flow_dir/handoff_top}
form=${FORM:-min_max}
command -v openroad > /dev/null || fail "openroad not on PATH"
files="hayange_dpp.v hayange_dpp.lef hayange_dpp.spef hayange_dpp_func.sdc hayange_dpp_slow.lib hayange_dpp_fast.lib"
[ "$form" = min_max ] && files="$files hayange_dpp_slow_min.lib hayange_dpp_fast_min.lib"
for file in $files; do
  [ -f "$views/$file" ] || fail "missing $views/$file"
done
mkdir -p "$out"

# $1 form, $2 corner of a flat session
openroad_run() {
  env QT_QPA_PLATFORM=offscreen FORM=$1 CORNER=${2:-} HANDOFF_DIR="$views" OUT="$out" \
    timeout 1800 openroad -exit -no_init tests/handoff_top/top.tcl > "$out/$1${2:+_$2}.log" 2>&1
}

for corner in slow fast; do
  rm -f "$out/flat_$corner.txt"
  openroad_run flat $corner || { status=$?; tail -3 "$out/flat_$corner.log"; fail "flat session at $corner exit $status"; }
done
openroad_run "$form"
status=$?
grep -E '^(PASS|FAIL)' "$out/$form.log"
result=$(grep -E '^TOP ' "$out/$form.log" | tail -1)
case "$result" in
  "TOP $form PASS") [ $status -eq 0 ] || fail "$form session exit $status"; echo "handoff_top: PASS $form" ;;
  "TOP $form FAIL"*) fail "${result#TOP }" ;;
  *) tail -3 "$out/$form.log"; fail "$form session exit $status, no result line" ;;
esac
