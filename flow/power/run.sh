#!/bin/bash
# Power of one bench run on the final netlist
# Usage: flow/power/run.sh [--busy] TEST FROM BUILD [SIGNOFF_FOLDER]
# FROM holds the layout (6_final.v, 6_final.odb, 6_final.spef). With --busy the run must append
# in all eight viewports and write every viewport's chunk pool. With a sign-off folder the
# classes are shown beside that folder's power run. POWER_PLUSARGS adds plusargs to the run.
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
busy=""
if [ "${1:-}" = "--busy" ]; then
  busy=yes
  shift
fi
test_name=${1:?test name}
from=${2:?layout folder}
build=${3:?build folder}
signoff=${4:-}
threads=${THREADS:-8}
python=${PYTHON:-python3}
least_annotated_pct=95
began=$(date +%s)

fail() {
  echo "power: FAIL: $*"
  exit 1
}

# Time of a step: step_time NAME START
step_time() {
  echo "power: $1 took $(( $(date +%s) - $2 )) s"
}

netlist=$from/6_final.v
layout=$from/6_final.odb
spef=$from/6_final.spef
for file in "$netlist" "$layout" "$spef"; do
  [ -s "$file" ] || fail "no $file"
done
command -v verilator > /dev/null || fail "verilator is not on PATH"
command -v laypnr > /dev/null || fail "laypnr is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
if [ -n "$signoff" ]; then
  [ -s "$signoff/power/instances.tsv" ] || fail "no sign-off power run in $signoff"
fi

# Bench run as design.json gives it
arguments=$($python - "$test_name" <<'EOF'
import json, sys
design = json.load(open("design.json"))
runs = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=" + sys.argv[1]]
if len(runs) != 1:
    sys.exit(f"design.json lists {len(runs)} runs +test={sys.argv[1]}")
print(runs[0], "+period_ns=%g" % design["clocks"][0]["period_ns"])
EOF
) || fail "no bench run $test_name"
run_dir=$build/$test_name
sim_dir=$build/sim
mkdir -p "$run_dir" "$sim_dir"
echo "power: run $arguments on $netlist, into $run_dir"

# Scene of the run from the model
start=$(date +%s)
if [ -n "$busy" ]; then
  $python flow/power/scene.py --busy "$test_name" | tee "$run_dir/scene.txt" || fail "run $test_name is not a busy scene"
else
  $python flow/power/scene.py "$test_name" | tee "$run_dir/scene.txt" || fail "no scene of run $test_name"
fi
step_time scene "$start"

# Cell models
start=$(date +%s)
$python tools/cells.py "$sim_dir/cells" --netlist "$netlist" --macros tb/models/*.v > "$sim_dir/cells.log" 2>&1 \
  || { cat "$sim_dir/cells.log"; fail "no cell models"; }
grep '^cells:' "$sim_dir/cells.log"
step_time cells "$start"

# Bench on the netlist in Verilator, with a SAIF dump
# The netlist takes the RTL's place; the bench still needs the RTL's package. The build took
# 646 s on 8 threads for the release 1.0 netlist, and is redone only when an input changes.
sources=(rtl/afbin_pkg.sv tb/afbin_tb_pkg.sv tb/afbin_tb.sv tb/models/*.v $(cat "$sim_dir/cells/cells.f") "$netlist" flow/power/dump.sv)
options=(--binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD
  --trace-saif --trace-underscore --x-assign fast --x-initial unique --output-split 5000 --output-split-cfuncs 2000
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 --top-module afbin_tb --Mdir "$sim_dir/obj" -o afbin_tb)
stamp=$({ verilator --version; echo "${options[*]}"; sha256sum "${sources[@]}"; } | sha256sum | cut -d' ' -f1)
start=$(date +%s)
if [ -x "$sim_dir/obj/afbin_tb" ] && [ "$(cat "$sim_dir/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "power: bench on the netlist is built, inputs unchanged"
else
  echo "power: verilating the bench on $netlist, $threads threads"
  rm -f "$sim_dir/stamp"
  verilator "${options[@]}" "${sources[@]}" > "$sim_dir/build.log" 2>&1 || { tail -n 20 "$sim_dir/build.log"; fail "the bench did not build on the netlist, see $sim_dir/build.log"; }
  echo "$stamp" > "$sim_dir/stamp"
fi
step_time verilate "$start"

# Simulate the run
start=$(date +%s)
saif=$run_dir/activity.saif
rm -f "$saif"
"$sim_dir/obj/afbin_tb" +verilator+seed+1 $arguments ${POWER_PLUSARGS:-} +saif="$saif" > "$run_dir/sim.log" 2>&1
status=$?
last=$(grep -v '^- \|^\s*$' "$run_dir/sim.log" | tail -n 1)
grep '^FIGURE' "$run_dir/sim.log"
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$run_dir/sim.log"; then
  tail -n 5 "$run_dir/sim.log"
  fail "the gate-level run $test_name failed (exit $status), see $run_dir/sim.log"
fi
[ -s "$saif" ] || fail "the run wrote no $saif"
step_time simulate "$start"

# Power at TT with the run's activity
start=$(date +%s)
LAYOUT=$layout SPEF=$spef SAIF=$saif SAIF_SCOPE=afbin_tb/dut OUT_DIR=$run_dir LEAST_ANNOTATED_PCT=$least_annotated_pct \
  THREADS=$threads laypnr -threads "$threads" -no_splash -log "$run_dir/power.log" -exit flow/power/power.tcl > /dev/null 2>&1
status=$?
grep '^POWER' "$run_dir/power.log"
if [ $status -ne 0 ] || ! grep -q '^POWER DONE' "$run_dir/power.log"; then
  grep -m 3 -i 'error' "$run_dir/power.log"
  fail "the power analysis failed (exit $status), see $run_dir/power.log"
fi
step_time power "$start"

# Classes, with the limits' fixed figure per macro
# The run folder takes a link to the netlist where sign-off keeps its own.
start=$(date +%s)
mkdir -p "$run_dir/layout"
ln -sfn "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")" "$run_dir/layout/final.v"
compare=()
if [ -n "$signoff" ]; then
  compare=(--compare "$signoff" --compare-label sign-off)
fi
$python runs/power_by_class.py "$run_dir" --no-report "${compare[@]}" \
  --title "Power by class, run $arguments, final netlist of $from, TT" --output "$run_dir/power_by_class.rst" \
  || fail "power by class failed"
step_time classes "$start"
echo "power: PASS: run $test_name in $(( $(date +%s) - began )) s, tables in $run_dir/power_by_class.rst"
