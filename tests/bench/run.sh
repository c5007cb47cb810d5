#!/bin/bash
set -u

fail() {
  echo "bench: FAIL $*"
  exit 1
}

last_line='^BENCH PASS$'
expected_failure=
while getopts "l:x:" option; do
  case $option in
    l) last_line=$OPTARG ;;
    x) expected_failure=$OPTARG ;;
    *) fail "unknown option" ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 3 ] || fail "usage: run.sh [-l LAST_LINE] [-x FAILURE] DESIGN_JSON BENCH LOG_DIR [PLUSARGS ...]"
design=$1
bench=$2
logs=$3
shift 3

# INPUTS
command -v jq > /dev/null || fail "jq not on PATH"
[ -f "$design" ] || fail "missing $design"
[ -x "$bench" ] || fail "missing bench binary $bench"
period=$(jq -er '.clocks[0].period_ns' "$design") || fail "no clock period in $design"
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(jq -r '.bench.plusargs[]' "$design")
  [ ${#runs[@]} -gt 0 ] || fail "no runs in $design"
fi
mkdir -p "$logs" || fail "cannot create $logs"

# RUNS
# Verilator's own report lines start with "- " and are left out of the last line.
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo $plusargs | sed 's/+//g; s/ /,/g')
  log=$logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$bench" $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')
  first_failure=$(grep -m1 -E 'BENCH FAIL|GATE CHECK FAIL|%Error|%Fatal|Assertion failed' "$log")
  last=$(grep -v '^- ' "$log" | tail -1)

  if [ -n "$expected_failure" ]; then
    if [ $status -ne 0 ] && echo "$first_failure" | grep -qE "$expected_failure"; then
      echo "$name: failed as expected in $seconds s: $first_failure"
    else
      echo "$name: expected a failure matching '$expected_failure', got exit $status: ${first_failure:-$last}"
      failed=$((failed + 1))
    fi
  elif [ $status -eq 0 ] && [ -z "$first_failure" ] && grep -qx 'BENCH PASS' "$log" \
       && echo "$last" | grep -qE "$last_line"; then
    echo "$name: PASS in $seconds s"
  else
    [ $status -eq 124 ] && first_failure="time-out after 120 s"
    echo "$name: FAIL, exit $status: ${first_failure:-last line '$last'}"
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | sed 's/^/  /'
done

[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs, logs in $logs"
if [ -n "$expected_failure" ]; then
  echo "bench: PASS, each of the ${#runs[@]} runs failed as expected"
else
  echo "bench: PASS, ${#runs[@]} runs"
fi
