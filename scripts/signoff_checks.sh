#!/bin/bash
set -u
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
database=${DATABASE:-$flow_dir/7_fix.odb}
spef=${SPEF:-$flow_dir/7_fix.spef}
out=${OWN_CHECKS_DIR:-build/signoff/own}
openroad="env QT_QPA_PLATFORM=offscreen openroad -exit -no_init"

mkdir -p "$out" || exit 2
rm -f "$out"/*.log

# A failing check is open when signoff/pending has a row under its name.
# Otherwise it fails the run.
run() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
    return 0
  fi
  if grep -qE "^$name[[:space:]]" signoff/pending 2> /dev/null; then
    echo "OPEN $name, listed in signoff/pending"
  else
    echo "FAIL $name"
    failed=1
  fi
  tail -3 "$out/$name.log" | sed 's/^/     /'
}

clock_tree() {
  [ -f "$spef" ] || { echo "missing $spef"; return 1; }
  for corner in slow fast; do
    env CORNER=$corner DB=$database SPEF=$spef $openroad scripts/clock_report.tcl || return 1
  done
}

failed=0
for file in "$database" tests/scan_shift/run.sh tests/reset_x/run.sh; do
  [ -f "$file" ] || { echo "FAIL missing $file"; exit 1; }
done

run scan_shift bash tests/scan_shift/run.sh "$database"
run reset_x bash tests/reset_x/run.sh
run slvt_share $openroad -db "$database" scripts/slvt_share.tcl
run floorplan $openroad -db "$database" scripts/check_floorplan.tcl
run m7_reservation $openroad -db "$database" scripts/check_routed.tcl
run clock_tree clock_tree

for name in scan_shift slvt_share floorplan m7_reservation clock_tree; do
  grep -E "^(PASS|FAIL|SLVT|scan_shift|slow|fast|ROUTED|FLOORPLAN)" "$out/$name.log" | grep -v "arrival" | sed "s/^/$name: /"
done > "$out/summary.txt"

echo "own checks: $([ $failed -eq 0 ] && echo pass || echo fail), logs in $out"
exit $failed
