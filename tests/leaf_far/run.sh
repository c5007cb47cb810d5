#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "leaf_far: FAIL $*"
  exit 1
}

input=${1:-build/fast/flow/5_cts.odb}
limit=${LEAF_FARTHEST:-50}
openroad="env QT_QPA_PLATFORM=offscreen LEAF_FARTHEST=$limit openroad -exit -no_init"
[ -f "$input" ] || fail "missing $input"
mkdir -p build/leaf_far || fail "cannot create build/leaf_far"

# DATABASE AS BUILT
if ! env DB="$input" $openroad tests/leaf_far/move_register.tcl > build/leaf_far/built.log 2>&1; then
  tail -5 build/leaf_far/built.log
  fail "the check stops on $input as built"
fi
grep "^Farthest register" build/leaf_far/built.log || fail "no farthest distance reported"

# FAR REGISTER
# The first register in the database is moved 100 um from its buffer, and
# the tree stage's check must then stop on it and name it.
register=$($openroad -db "$input" <(echo 'foreach inst [[ord::get_db_block] getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { puts "REGISTER [$inst getName]"; break } }') \
  | sed -n 's/^REGISTER //p')
[ -n "$register" ] || fail "no register found in $input"
if env DB="$input" MOVE="$register" $openroad tests/leaf_far/move_register.tcl > build/leaf_far/moved.log 2>&1; then
  fail "the check passed with $register moved 100 um away (build/leaf_far/moved.log)"
fi
grep -qF "registers more than $limit um from their clock buffer" build/leaf_far/moved.log \
  || fail "the check stopped, but not on the distance (build/leaf_far/moved.log)"
grep -qF "$register " build/leaf_far/moved.log || fail "the check did not name $register"
echo "leaf_far: PASS, the check passes as built and stops on $register moved"
grep -A1 "registers more than" build/leaf_far/moved.log

