#!/bin/sh
# Power by class on bad inputs
# Usage: tests/power/bad_inputs.sh [SIGNOFF_FOLDER [OWN_RUN_FOLDER]]
# The first folder is the output of a sign-off run with a power check (build/signoff/afbin after
# make signoff), the second that of an own power run (flow/power/run.sh). Each case spoils a
# copy of one of their inputs; runs/power_by_class.py must fail on it and name the fault. The
# clean folders must pass first. The netlist must hold unused spares (spare_*, clock pin and SI
# tie-driven): one case uses a spare flop, which must then pass as a flop.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
good=${1:-build/signoff/afbin}
own=${2:-}
bad=${POWER_BAD_BUILD:-build/power/bad_inputs}
passed=0
failed=0

fail() {
  echo "power-bad: FAIL: $*"
  exit 1
}

for file in power/instances.tsv activity/activity.tcl report.json layout/final.v; do
  [ -s "$good/$file" ] || fail "no $good/$file"
done
good=$(cd "$good" && pwd)
mkdir -p "$bad"

# Make a case folder of links to the clean inputs: case_folder NAME
case_folder() {
  folder="$bad/$1"
  rm -rf "$folder"
  mkdir -p "$folder/power" "$folder/activity" "$folder/layout"
  for file in power/instances.tsv activity/activity.tcl report.json layout/final.v; do
    ln -s "$good/$file" "$folder/$file"
  done
  echo "$folder"
}

# Expect a failure that names the fault: expect NAME PATTERN [OPTIONS]
expect() {
  name=$1
  pattern=$2
  shift 2
  python3 runs/power_by_class.py "$bad/$name" "$@" > "$bad/$name.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$bad/$name.log"; then
    passed=$((passed + 1))
    echo "power-bad: $name: failed as expected: $(grep -m 1 -- "$pattern" "$bad/$name.log")"
  else
    failed=$((failed + 1))
    echo "power-bad: $name: MISSED, exit $status, no line with '$pattern', see $bad/$name.log"
    tail -n 3 "$bad/$name.log"
  fi
}

# Clean inputs pass
echo "power-bad: clean inputs from $good"
folder=$(case_folder clean)
python3 runs/power_by_class.py "$folder" > "$bad/clean.log" 2>&1 || { tail -n 5 "$bad/clean.log"; fail "the clean inputs do not pass"; }
echo "power-bad: clean: $(tail -n 1 "$bad/clean.log")"

# Instance table cut in the middle of a row
folder=$(case_folder cut_row)
rm "$folder/power/instances.tsv"
head -c 20000000 "$good/power/instances.tsv" > "$folder/power/instances.tsv"
echo "power-bad: cut_row: instances.tsv cut at byte 20,000,000"
expect cut_row "FAIL: .*cut short"

# Instance table without its last 1,000 rows
folder=$(case_folder fewer_rows)
rm "$folder/power/instances.tsv"
rows=$(wc -l < "$good/power/instances.tsv")
head -n $((rows - 1000)) "$good/power/instances.tsv" > "$folder/power/instances.tsv"
echo "power-bad: fewer_rows: instances.tsv without its last 1,000 rows"
expect fewer_rows "FAIL: .*have no power row"

# Activity without one chunk pool's clock pin
folder=$(case_folder no_macro_clock)
rm "$folder/activity/activity.tcl"
grep -v 'u_pool1\.u_macro\.clk)' "$good/activity/activity.tcl" > "$folder/activity/activity.tcl"
echo "power-bad: no_macro_clock: activity.tcl without the lines of u_pool1.u_macro.clk"
expect no_macro_clock "FAIL: .*no activity for pin .*u_pool1.u_macro.clk"

# Activity file cut short
folder=$(case_folder cut_activity)
rm "$folder/activity/activity.tcl"
lines=$(wc -l < "$good/activity/activity.tcl")
head -n $((lines / 2)) "$good/activity/activity.tcl" > "$folder/activity/activity.tcl"
echo "power-bad: cut_activity: activity.tcl cut at half its lines"
expect cut_activity "FAIL: .*closing loop .* missing"

# Report without the clock figure
folder=$(case_folder no_clock_figure)
rm "$folder/report.json"
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["figures"]["clock_power_mw"]; json.dump(r, open(sys.argv[2], "w"))' \
  "$good/report.json" "$folder/report.json" || fail "no report copy"
echo "power-bad: no_clock_figure: report.json without clock_power_mw"
expect no_clock_figure "FAIL: report.json has no figure clock_power_mw"

# Report whose total is 1 mW more
folder=$(case_folder other_total)
rm "$folder/report.json"
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["power_mw"] += 1.0; json.dump(r, open(sys.argv[2], "w"))' \
  "$good/report.json" "$folder/report.json" || fail "no report copy"
echo "power-bad: other_total: report.json power_mw 1 mW higher"
expect other_total "FAIL: power_mw is"

# Netlist in which a record bank's clock pin hangs on a data net
folder=$(case_folder unclocked_macro)
rm "$folder/layout/final.v"
python3 - "$good/layout/final.v" "$folder/layout/final.v" <<'EOF' || fail "no netlist copy"
import re, sys
text = open(sys.argv[1]).read()
start = text.index("u_rec.u_bank1_low.u_macro")
end = text.index(");", start)
changed, count = re.subn(r"\.clk\([^)]*\)", ".clk(rst_n)", text[start:end])
if count != 1:
    sys.exit("no clk pin on u_rec.u_bank1_low.u_macro")
open(sys.argv[2], "w").write(text[:start] + changed + text[end:])
EOF
echo "power-bad: unclocked_macro: u_rec.u_bank1_low.u_macro clk on rst_n"
expect unclocked_macro "FAIL: .*no clock port reaches u_rec.u_bank1_low.u_macro.clk"

# Netlist in which a flop not named spare_* has its CLK on a tie cell's net
folder=$(case_folder tied_flop)
rm "$folder/layout/final.v"
python3 - "$good/layout/final.v" "$folder/layout/final.v" <<'EOF' || fail "no netlist copy"
import re, sys
text = open(sys.argv[1]).read()
tie = re.search(r"^\s*TIE(?:HI|LO)\w*\s+(?:\\\S+|\w+)\s*\(\s*\.[HL]\(\s*(\\\S+\s|[^()\s]+)\s*\)\s*\);", text, re.M)
flops = (m for m in re.finditer(r"^\s*SDF\w*\s+(\\\S+|\w+)\s*\(", text, re.M) if not m.group(1).lstrip("\\").startswith("spare_"))
flop = next(flops, None)
if not tie or not flop:
    sys.exit("no tie cell or no flop in the netlist")
end = text.index(");", flop.start())
changed, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(" + tie.group(1).strip() + " )", text[flop.start():end])
if count != 1:
    sys.exit(f"{flop.group(1)} has {count} CLK pins")
open(sys.argv[2], "w").write(text[:flop.start()] + changed + text[end:])
print(f"power-bad: tied_flop: {flop.group(1).lstrip(chr(92))} CLK on the tie net {tie.group(1).strip()}")
EOF
expect tied_flop "FAIL: .*flop .* has no traced clock at its CLK pin"

# Netlist in which an unused spare flop is used: its CLK on the clock net of a flop of the
# design. It is classed as a flop again, and one spare fewer is left out.
folder=$(case_folder used_spare)
rm "$folder/layout/final.v"
spares=$(sed -n 's/.*; \([0-9]*\) unused spare flops and .*/\1/p' "$bad/clean.log")
[ -n "$spares" ] && [ "$spares" -gt 0 ] || fail "the clean run leaves out no unused spare flop, so no spare can be used"
python3 - "$good/layout/final.v" "$folder/layout/final.v" <<'EOF' || fail "no netlist copy"
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"^\s*SDF\w*\s+(?!spare_)(?:\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
spare = re.search(r"^\s*SDF\w*\s+(spare_\w+)\s*\(", text, re.M)
clock = re.search(r"\.CLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", flop.group(1)) if flop else None
if not clock or not spare:
    sys.exit("no flop with a clock or no spare flop in the netlist")
end = text.index(");", spare.start())
changed, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(" + clock.group(1).strip() + " )", text[spare.start():end])
if count != 1:
    sys.exit(f"{spare.group(1)} has {count} CLK pins")
open(sys.argv[2], "w").write(text[:spare.start()] + changed + text[end:])
print(f"power-bad: used_spare: {spare.group(1)} CLK on the clock net {clock.group(1).strip()}")
EOF
python3 runs/power_by_class.py "$bad/used_spare" > "$bad/used_spare.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q "PASS: .*; $((spares - 1)) unused spare flops and " "$bad/used_spare.log"; then
  passed=$((passed + 1))
  echo "power-bad: used_spare: passed as expected, $((spares - 1)) of $spares unused spare flops left out"
else
  failed=$((failed + 1))
  echo "power-bad: used_spare: MISSED, exit $status where 0 and $((spares - 1)) unused spare flops were expected," \
    "see $bad/used_spare.log"
  tail -n 3 "$bad/used_spare.log"
fi

# Own power run: its activity table
if [ -n "$own" ]; then
  for file in power/instances.tsv activity/activity.tsv layout/final.v; do
    [ -s "$own/$file" ] || fail "no $own/$file"
  done
  own=$(cd "$own" && pwd)
  own_folder() {
    folder="$bad/$1"
    rm -rf "$folder"
    mkdir -p "$folder/power" "$folder/activity" "$folder/layout"
    for file in power/instances.tsv activity/activity.tsv layout/final.v; do
      ln -s "$own/$file" "$folder/$file"
    done
    echo "$folder"
  }
  echo "power-bad: clean own run from $own"
  folder=$(own_folder own_clean)
  python3 runs/power_by_class.py "$folder" --no-report > "$bad/own_clean.log" 2>&1 \
    || { tail -n 5 "$bad/own_clean.log"; fail "the clean own run does not pass"; }
  echo "power-bad: own_clean: $(tail -n 1 "$bad/own_clean.log")"

  # Activity table cut short
  folder=$(own_folder own_cut_table)
  rm "$folder/activity/activity.tsv"
  lines=$(wc -l < "$own/activity/activity.tsv")
  head -n $((lines / 2)) "$own/activity/activity.tsv" > "$folder/activity/activity.tsv"
  echo "power-bad: own_cut_table: activity.tsv cut at half its lines"
  expect own_cut_table "FAIL: .*no closing count" --no-report

  # Activity table without one record bank's clock pin
  folder=$(own_folder own_no_macro_clock)
  rm "$folder/activity/activity.tsv"
  tab=$(printf '\t')
  grep -v "^u_rec\\.u_bank0_high\\.u_macro\\.clk$tab" "$own/activity/activity.tsv" > "$folder/activity/activity.tsv"
  rows=$(($(wc -l < "$folder/activity/activity.tsv") - 2))
  sed -i "\$s/.*/end$tab$rows/" "$folder/activity/activity.tsv"
  echo "power-bad: own_no_macro_clock: activity.tsv without u_rec.u_bank0_high.u_macro.clk, count mended"
  expect own_no_macro_clock "FAIL: .*no activity for pin u_rec.u_bank0_high.u_macro.clk" --no-report
fi

echo "power-bad: $passed behaved as expected, $failed missed"
[ "$failed" -eq 0 ] || fail "$failed bad inputs went unseen"
echo "power-bad: PASS: every bad input made runs/power_by_class.py fail, and a used spare passes as a flop"
