#!/bin/sh
# Four-state reset runs
# Usage: tests/reset/run.sh [NETLIST.v]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/afbin/6_final.v}
build=${RESET_BUILD:-build/checks/reset}
# SIMULATE is the simulator's command for one run of afbin_reset_tb, in which $list stands
# for the file list and $options for the run's own options.
simulate=${SIMULATE:-}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
passed=0
failed=0

fail() {
  echo "reset: FAIL: $*"
  exit 1
}

[ -n "$simulate" ] || fail "SIMULATE names no simulator command"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$cells" ] || fail "no kit cell models in $cells (FLOW_HOME)"

# Run the bench: run NAME WANTED FILE_LIST [OPTIONS]
# WANTED is pass or fail; a run passes only on exit 0 with RESET PASS on its last line.
run() {
  name=$1
  wanted=$2
  list=$3
  shift 3
  options="$*"
  echo "reset: $name: simulating"
  eval "$simulate" > "$build/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && tail -n 1 "$build/$name.log" | grep -q '^RESET PASS'; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$wanted" ]; then
    passed=$((passed + 1))
    echo "reset: $name: ${result}ed as expected: $(grep -m 1 'RESET PASS\|RESET FAIL' "$build/$name.log")"
  else
    failed=$((failed + 1))
    echo "reset: $name: MISSED, ${result}ed (exit $status) where it should have ${wanted}ed, see $build/$name.log"
    tail -n 5 "$build/$name.log"
  fi
}

# RTL: the design's files, the macro models, and the kit cells that the RTL instantiates
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/rtl.f" \
  || fail "design.json not read"
ls tb/models/*.v >> "$build/rtl.f"
ls "$cells"/asap7sc7p5t_SEQ_RVT_*.v "$cells"/asap7sc7p5t_AO_RVT_*.v >> "$build/rtl.f"
echo tests/models/ICGx8DC_ASAP7_75t_SL.sv >> "$build/rtl.f"
echo tests/reset/afbin_reset_tb.sv >> "$build/rtl.f"

# Netlist: the kit's models serve RVT; LVT and SLVT take copies under their own names
: > "$build/netlist.f"
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  echo "$model" >> "$build/netlist.f"
  for threshold in L SL; do
    copy="$build/$(basename "$model" .v)_$threshold.v"
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$threshold/g" "$model" > "$copy" || fail "no copy of $model"
    echo "$copy" >> "$build/netlist.f"
  done
done
ls tb/models/*.v >> "$build/netlist.f"
echo "$netlist" >> "$build/netlist.f"
echo tests/reset/afbin_reset_tb.sv >> "$build/netlist.f"

run rtl pass "$build/rtl.f"
run rtl_without_reset fail "$build/rtl.f" +reset_cycles=0
run netlist pass "$build/netlist.f" -nospecify

echo "reset: $passed passed, $failed failed"
[ $failed -eq 0 ] || fail "$failed runs did not behave as expected"
echo "reset: PASS: no control output is unknown after reset on the RTL and on $netlist"
