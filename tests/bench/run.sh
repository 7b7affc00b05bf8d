#!/bin/sh
# Testbench runs in Verilator
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench/verilator}
threads=${THREADS:-8}
mkdir -p "$build"

# design files from design.json, the macro models and the kit's clock-gate and AO22 cells, read where they lie
design=${AFBIN_DESIGN:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/models/*.v}
cells="-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
# The SRAM clock gate is an SLVT cell, which has no model in the kit.
cells="$cells tests/models/ICGx8DC_ASAP7_75t_SL.sv"
bench="tb/afbin_tb_pkg.sv tb/afbin_tb.sv"

# build once, timed
echo "build: verilator, $(echo $design | wc -w) design files"
built=$(date +%s.%N)
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module afbin_tb --Mdir "$build" -o afbin_tb $cells $design $bench > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build: FAIL"
  exit 1
fi
echo "build: done in $(echo "$(date +%s.%N) - $built" | bc) s"

# one run per line of runs.txt, with the clock period last as sign-off gives it
pass=0
fail=0
start=$(date +%s.%N)
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  t0=$(date +%s.%N)
  "$build/afbin_tb" $args +period_ns=0.909 > "$log" 2>&1
  t1=$(date +%s.%N)
  seconds=$(echo "$t1 - $t0" | bc)
  # the simulator's own report lines begin with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    pass=$((pass + 1))
    echo "run $name: PASS in ${seconds} s $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    fail=$((fail + 1))
    echo "run $name: FAIL in ${seconds} s: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
  fi
done < tests/bench/runs.txt
total=$(echo "$(date +%s.%N) - $start" | bc)
echo "bench: $pass passed, $fail failed, ${total} s of runs"
[ "$fail" -eq 0 ]
