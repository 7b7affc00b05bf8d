#!/bin/sh
# Layout check tests
# Usage: tests/layout/run.sh [LAYOUT.def] [PARASITICS.spef]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
layout=${1:-build/afbin/6_final.def}
spef=${2:-}
build=${LAYOUT_TEST_BUILD:-build/checks/layout_test}
threads=${THREADS:-4}
checks=flow/checks
mkdir -p "$build"
passed=0
failed=0

fail() {
  echo "layout: FAIL: $*"
  exit 1
}

# Expect an exit status: expect NAME STATUS COMMAND...
expect() {
  name=$1
  wanted=$2
  shift 2
  "$@" > "$build/$name.out" 2>&1
  status=$?
  if [ "$status" -eq "$wanted" ]; then
    passed=$((passed + 1))
    echo "layout: $name: exit $status as expected: $(grep -m 1 'FAIL\|PASS' "$build/$name.out")"
  else
    failed=$((failed + 1))
    echo "layout: $name: MISSED, exit $status where $wanted was expected, see $build/$name.out"
    tail -n 3 "$build/$name.out"
  fi
}

# Parsed either way: a real input may meet or miss its target
expect_parsed() {
  name=$1
  shift
  "$@" > "$build/$name.out" 2>&1
  status=$?
  if [ "$status" -le 1 ]; then
    passed=$((passed + 1))
    echo "layout: $name: read, $(grep -m 1 'FAIL\|PASS' "$build/$name.out")"
  else
    failed=$((failed + 1))
    echo "layout: $name: MISSED, exit $status, see $build/$name.out"
    tail -n 3 "$build/$name.out"
  fi
}

[ -f "$layout" ] || fail "no layout $layout"
command -v openroad > /dev/null || fail "openroad is not on PATH"

# Inventory and clock arrivals of the real layout
echo "layout: inventory of $layout"
LAYOUT=$layout REPORT=$build/real.inventory THREADS=$threads openroad -no_splash -exit $checks/inventory.tcl \
  > "$build/inventory.log" 2>&1 || fail "inventory.tcl failed on $layout, see $build/inventory.log"
for corner in SS FF TT; do
  echo "layout: clock arrivals at $corner"
  LAYOUT=$layout CORNER=$corner SPEF=$spef REPORT=$build/real_clock_$corner.txt THREADS=$threads \
    openroad -no_splash -exit $checks/clock_report.tcl > "$build/clock_$corner.log" 2>&1 \
    || fail "clock_report.tcl failed at $corner, see $build/clock_$corner.log"
done

# Judges on the real layout
expect_parsed real_hold_buffers python3 $checks/hold_buffers.py "$build/real.inventory"
expect_parsed real_slvt_share python3 $checks/slvt_share.py "$build/real.inventory"
expect_parsed real_outline python3 $checks/outline.py "$build/real.inventory"
expect_parsed real_clock python3 $checks/clock_judge.py --allow-estimated \
  "$build/real_clock_SS.txt" "$build/real_clock_FF.txt" "$build/real_clock_TT.txt"

# Truncated layout
head -c 200000 "$layout" > "$build/truncated.def"
expect truncated_def_inventory 1 env LAYOUT=$build/truncated.def REPORT=$build/truncated.inventory \
  openroad -no_splash -exit $checks/inventory.tcl
expect truncated_def_clock 1 env LAYOUT=$build/truncated.def CORNER=SS REPORT=$build/truncated_clock.txt \
  openroad -no_splash -exit $checks/clock_report.tcl

# Truncated inventory
lines=$(wc -l < "$build/real.inventory")
head -n $((lines / 2)) "$build/real.inventory" > "$build/truncated.inventory"
expect truncated_hold_buffers 2 python3 $checks/hold_buffers.py "$build/truncated.inventory"
expect truncated_slvt_share 2 python3 $checks/slvt_share.py "$build/truncated.inventory"
expect truncated_outline 2 python3 $checks/outline.py "$build/truncated.inventory"

# Unparsed inventory line
sed '3s/^/GARBLED /' "$build/real.inventory" > "$build/garbled.inventory"
expect garbled_hold_buffers 2 python3 $checks/hold_buffers.py "$build/garbled.inventory"

# Altered figures, each beside a control that meets its target
# Hold buffers: none pass; 800 HB4 cells of 0.0729 um2 on 800 um2 of
# standard cells are 7.3%.
awk '$1 == "HOLD" {next} $1 == "END" {print "END 0 hold buffers"; next} {print}' "$build/real.inventory" \
  > "$build/no_holds.inventory"
expect control_hold_buffers 0 python3 $checks/hold_buffers.py "$build/no_holds.inventory"
awk '$1 == "KIND" && $2 == "standard" {$4 = "800.000"} $1 == "HOLD" || $1 == "END" {next} {print}' \
  "$build/real.inventory" > "$build/holds.inventory"
awk 'BEGIN {for (i = 1; i <= 800; i++) printf "HOLD hold%d HB4xp67_ASAP7_75t_R 0.0729 to_fakeram_256x64\n", i;
            print "END 800 hold buffers"}' >> "$build/holds.inventory"
expect altered_hold_buffers 1 python3 $checks/hold_buffers.py "$build/holds.inventory"

# SLVT: none passes; every cell SLVT fails
awk -v which=R '$1 == "KIND" && $2 == "standard" {cells = $3; area = $4}
     $1 == "VT" {$3 = ($2 == which) ? cells : 0; $4 = ($2 == which) ? area : "0.000"} {print}' \
  "$build/real.inventory" > "$build/no_slvt.inventory"
expect control_slvt_share 0 python3 $checks/slvt_share.py "$build/no_slvt.inventory"
sed 's/^VT R /VT X /; s/^VT SL /VT R /; s/^VT X /VT SL /' "$build/no_slvt.inventory" > "$build/slvt.inventory"
expect altered_slvt_share 1 python3 $checks/slvt_share.py "$build/slvt.inventory"

# Outline: exactly 2.2 to 1 passes; 10% wider fails
awk '$1 == "DIE" {$4 = sprintf("%.3f", $2 + 2.2 * ($5 - $3))} {print}' "$build/real.inventory" > "$build/exact.inventory"
expect control_outline 0 python3 $checks/outline.py "$build/exact.inventory"
awk '$1 == "DIE" {$4 = sprintf("%.3f", $2 + 1.1 * ($4 - $2))} {print}' "$build/exact.inventory" > "$build/wide.inventory"
expect altered_outline 1 python3 $checks/outline.py "$build/wide.inventory"

# Clock reports: a corner missing, a section missing, a line garbled, a report cut short
expect missing_corner_clock 2 python3 $checks/clock_judge.py --allow-estimated \
  "$build/real_clock_SS.txt" "$build/real_clock_FF.txt"
grep -v '^PARASITICS' "$build/real_clock_TT.txt" > "$build/no_section_clock_TT.txt"
expect missing_section_clock 2 python3 $checks/clock_judge.py --allow-estimated \
  "$build/real_clock_SS.txt" "$build/real_clock_FF.txt" "$build/no_section_clock_TT.txt"
sed '10s/ rise / rising /' "$build/real_clock_TT.txt" > "$build/garbled_clock_TT.txt"
expect garbled_clock 2 python3 $checks/clock_judge.py --allow-estimated \
  "$build/real_clock_SS.txt" "$build/real_clock_FF.txt" "$build/garbled_clock_TT.txt"
head -n $(( $(wc -l < "$build/real_clock_TT.txt") / 2 )) "$build/real_clock_TT.txt" > "$build/truncated_clock_TT.txt"
expect truncated_clock 2 python3 $checks/clock_judge.py --allow-estimated \
  "$build/real_clock_SS.txt" "$build/real_clock_FF.txt" "$build/truncated_clock_TT.txt"

# Clock limits: every arrival at 300 ps passes; one flop at 390 ps breaks
# insertion, one at 365 ps breaks only skew
for corner in SS FF TT; do
  awk '$1 == "SINK" {$8 = 300; $9 = 300} {print}' "$build/real_clock_$corner.txt" > "$build/flat_clock_$corner.txt"
done
expect control_clock 0 python3 $checks/clock_judge.py --allow-estimated \
  "$build/flat_clock_SS.txt" "$build/flat_clock_FF.txt" "$build/flat_clock_TT.txt"
awk '$1 == "SINK" && $2 == "clk" && $3 == "flop" && !done {$8 = 390; done = 1} {print}' "$build/flat_clock_FF.txt" \
  > "$build/late_clock_FF.txt"
expect late_clock 1 python3 $checks/clock_judge.py --allow-estimated \
  "$build/flat_clock_SS.txt" "$build/late_clock_FF.txt" "$build/flat_clock_TT.txt"
awk '$1 == "SINK" && $2 == "clk" && $3 == "macro" && !done {$8 = 365; done = 1} {print}' "$build/flat_clock_TT.txt" \
  > "$build/skewed_clock_TT.txt"
expect skewed_clock 1 python3 $checks/clock_judge.py --allow-estimated \
  "$build/flat_clock_SS.txt" "$build/flat_clock_FF.txt" "$build/skewed_clock_TT.txt"

# Tie-driven clock pins: an unused spare (spare_*, clock pin and SI tie-driven) is left out; a
# flop of another name with a tied clock fails, and so does a spare whose SI is not tied; a used
# spare (clock pin on clk) is judged against the limits like any flop
tied_line() {
  awk -v line="$1" '$1 == "END" {print line; $4 += 1} {print}' "$2" > "$3"
}
for corner in SS FF TT; do
  tied_line "TIED flop spare_c999_dff0 CLK SDFHx1_ASAP7_75t_R si_tied" "$build/flat_clock_$corner.txt" \
    "$build/spare_clock_$corner.txt"
done
expect spare_clock 0 python3 $checks/clock_judge.py --allow-estimated \
  "$build/spare_clock_SS.txt" "$build/spare_clock_FF.txt" "$build/spare_clock_TT.txt"
grep -q "unused spare flops left out" "$build/spare_clock.out" || fail "the spare case names no left-out count"
tied_line "TIED flop u_tied_reg CLK SDFHx1_ASAP7_75t_R si_tied" "$build/flat_clock_TT.txt" "$build/tied_clock_TT.txt"
expect tied_clock 1 python3 $checks/clock_judge.py --allow-estimated \
  "$build/flat_clock_SS.txt" "$build/flat_clock_FF.txt" "$build/tied_clock_TT.txt"
tied_line "TIED flop spare_c999_dff0 CLK SDFHx1_ASAP7_75t_R si_free" "$build/flat_clock_TT.txt" \
  "$build/spare_si_free_clock_TT.txt"
expect spare_si_free_clock 1 python3 $checks/clock_judge.py --allow-estimated \
  "$build/spare_clock_SS.txt" "$build/spare_clock_FF.txt" "$build/spare_si_free_clock_TT.txt"
for corner in SS FF TT; do
  awk -v late=$([ $corner = SS ] && echo 390 || echo 300) \
    '$1 == "SINK" && $2 == "clk" && $3 == "flop" && !done {$4 = "spare_c999_dff1"; $8 = late; done = 1} {print}' \
    "$build/flat_clock_$corner.txt" > "$build/late_spare_clock_$corner.txt"
done
expect late_spare_clock 1 python3 $checks/clock_judge.py --allow-estimated \
  "$build/late_spare_clock_SS.txt" "$build/late_spare_clock_FF.txt" "$build/late_spare_clock_TT.txt"
grep -q "FAIL: SS: 1 of .* over 380 ps, latest 390.0 ps at spare_c999_dff1/" "$build/late_spare_clock.out" \
  || fail "the late used spare is not the flop named over 380 ps"

# Verdict
echo "layout: $passed passed, $failed missed"
[ $failed -eq 0 ] || fail "$failed checks did not behave as expected"
echo "layout: PASS: each check reads the real layout and fails on every bad input"
