#!/bin/bash
# Bad-input test of the metal-only ECO stage (flow/spare_eco.tcl)
#
#   bash tests/eco/bad_patch.sh LAYOUT PATCH [USED_LAYOUT]
# LAYOUT is a final database with unused spares, PATCH a patch that the stage accepts on it
# (runs/r16_eco_trial/neutral.patch on the release database). The stage runs with
# ECO_CHECK_ONLY=1, which stops after the edits and their checks, before routing:
# - PATCH itself must be accepted (exit 0), so that a refusal below is the bad input's;
# - PATCH with its first spare replaced by the base cell that PATCH disconnects must be
#   refused as no spare;
# - PATCH with the net of its first connect replaced by a missing net must be refused as
#   naming no net;
# - with USED_LAYOUT (the stage's output for PATCH), PATCH must be refused: its spares are used.
# Each refusal must exit non-zero and print the stage's own refusal, so that a crash or a
# missing file does not pass for one.
set -u
layout=${1:?usage: bad_patch.sh LAYOUT PATCH [USED_LAYOUT]}
patch=${2:?usage: bad_patch.sh LAYOUT PATCH [USED_LAYOUT]}
used_layout=${3:-}
work=${ECO_TEST_BUILD:-build/afbin_eco/bad_patch}
threads=${THREADS:-4}
stage=$(cd "$(dirname "$0")/../.." && pwd)/flow/spare_eco.tcl
mkdir -p "$work"
failed=0

[ -s "$layout" ] || { echo "bad_patch: no layout $layout"; exit 1; }
[ -s "$patch" ] || { echo "bad_patch: no patch $patch"; exit 1; }

# run NAME LAYOUT PATCH EXPECT: EXPECT is 'accept' or the text of the refusal
run() {
  local name=$1 database=$2 file=$3 expect=$4 log="$work/$1.log" status
  ECO_CHECK_ONLY=1 IN="$database" PATCH="$file" OUT="$work/$name.odb" THREADS=$threads \
    laypnr -threads "$threads" -no_splash -log "$log" -exit "$stage" > /dev/null 2>&1
  status=$?
  if [ "$expect" = accept ]; then
    if [ $status -eq 0 ] && grep -q 'ECO patch accepted (check only)' "$log"; then
      echo "bad_patch: $name: PASS (accepted)"
    else
      echo "bad_patch: $name: FAIL (exit $status, see $log)"; failed=1
    fi
  elif [ $status -ne 0 ] && grep -q "ECO patch refused.*$expect" "$log"; then
    echo "bad_patch: $name: PASS (exit $status: $(grep -o "ECO patch refused.*$expect[^\"]*" "$log" | head -n 1))"
  else
    echo "bad_patch: $name: FAIL (exit $status, no refusal '$expect', see $log)"; failed=1
  fi
}

# The first spare, the base cell that the patch moves, and the net of the first connect
spare=$(grep -o '^connect spare_[^/ ]*' "$patch" | head -n 1 | cut -d' ' -f2)
base=$(sed -n 's/^disconnect \([^ ]*\)\/[^/ ]*$/\1/p' "$patch" | head -n 1)
first_net=$(awk '$1 == "connect" { print $3; exit }' "$patch")
[ -n "$spare" ] && [ -n "$base" ] && [ -n "$first_net" ] || {
  echo "bad_patch: $patch needs a connect on a spare, a disconnect of a base cell's pin and a connect"; exit 1; }

run good "$layout" "$patch" accept

# A cell that is not a spare in the spare's place
awk -v spare="$spare" -v base="$base" '{ gsub(spare "/", base "/"); print }' "$patch" > "$work/not_spare.patch"
run not_spare "$layout" "$work/not_spare.patch" "is not a spare"

# A net that the layout lacks
awk -v net="$first_net" 'BEGIN { done = 0 } $1 == "connect" && !done { $3 = "eco_no_such_net"; done = 1 } { print }' \
  "$patch" > "$work/missing_net.patch"
run missing_net "$layout" "$work/missing_net.patch" "no net eco_no_such_net"

# The same spares again, on new nets so that the nets' names do not stop it first
if [ -n "$used_layout" ]; then
  awk '$1 == "net" { new[$2] = 1 } { for (i = 2; i <= NF; i++) if ($i in new) $i = "again_" $i; print }' \
    "$patch" > "$work/used_spare.patch"
  run used_spare "$used_layout" "$work/used_spare.patch" "is already used"
fi

[ $failed -eq 0 ] && echo "bad_patch: PASS" || echo "bad_patch: FAIL"
exit $failed
