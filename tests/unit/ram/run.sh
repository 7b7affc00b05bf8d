#!/bin/bash
# SRAM wrapper unit bench

# usage: [RAM_JOBS=N] tests/unit/ram/run.sh [OUTPUT_FOLDER [WRAPPER_FOLDER]]
# WRAPPER_FOLDER holds afbin_icg_ram.sv and the five afbin_ram_*.sv files (rtl by default).
# Exits 0 only when the bench ends with its PASS line.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/ram}
wrappers=${2:-$root/rtl}
jobs=${RAM_JOBS:-4}

if ! command -v verilator > /dev/null; then
  echo "ram unit: FAIL, verilator not found"
  exit 1
fi
sources=""
for name in afbin_icg_ram afbin_ram_fifo afbin_ram_pool afbin_ram_record afbin_ram_headtail afbin_ram_table; do
  if [ ! -f "$wrappers/$name.sv" ]; then
    echo "ram unit: FAIL, no $wrappers/$name.sv"
    exit 1
  fi
  sources="$sources $wrappers/$name.sv"
done
models="$root/tests/models/ICGx8DC_ASAP7_75t_SL.sv $root/tb/models/fakeram7_64x256.v $root/tb/models/fakeram_256x64.v
        $root/tb/models/fakeram_256x128.v $root/tb/models/fakeregfile_128x64.v $root/tb/models/fakeregfile_64x64.v"
mkdir -p "$out"

# build
echo "ram unit: building the bench on $wrappers"
rm -rf "$out/build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/100fs -j "$jobs" \
     --top-module ram_bench -Mdir "$out/build" -o ram_bench $models $sources "$here/ram_bench.sv" \
     > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "ram unit: FAIL, the bench did not build ($out/build.log)"
  exit 1
fi

# run
echo "ram unit: running the bench"
timeout 300 "$out/build/ram_bench" 2>&1 | tee "$out/run.log" | grep -E '^ram_bench: '
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ] && [ "$(grep '^ram_bench: ' "$out/run.log" | tail -n 1)" = "ram_bench: PASS" ] \
   && ! grep -q '^ram_bench: FAIL' "$out/run.log"; then
  echo "ram unit: PASS"
else
  echo "ram unit: FAIL, exit $status, see $out/run.log"
  exit 1
fi
