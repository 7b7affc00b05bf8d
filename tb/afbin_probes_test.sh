#!/bin/sh
# Macro probe test: the legal case passes and every faulty case is stopped by its probe
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${PROBES_BUILD:-build/probes_test}
mkdir -p "$build"

# build once
echo "build: probe test"
if ! verilator --binary --timing -j "${THREADS:-2}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module afbin_probes_test --Mdir "$build" -o probes_test \
    tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/afbin_probes.sv tb/afbin_probes_test.sv \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build: FAIL"
  exit 1
fi

# run each case and compare its verdict with the expected one
fail=0
for entry in legal:pass pool_reread:stop pool_unwritten:stop pool_before_reset:stop \
             table_reread:stop table_unwritten:stop table_idle_read:stop write_clock:stop; do
  name=${entry%%:*}
  expected=${entry#*:}
  log="$build/$name.log"
  "$build/probes_test" +case="$name" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^PROBE TEST PASS' "$log" && ! grep -q 'macro probe' "$log"; then
    verdict=pass
  elif [ $status -ne 0 ] && grep -q 'macro probe' "$log"; then
    verdict=stop
  else
    verdict=other
  fi
  if [ "$verdict" = "$expected" ]; then
    echo "case $name: $verdict, as expected"
  else
    echo "case $name: $verdict, expected $expected"
    tail -5 "$log"
    fail=$((fail + 1))
  fi
done

if [ $fail -eq 0 ]; then
  echo "PROBE TEST PASS"
else
  echo "PROBE TEST FAIL: $fail cases"
  exit 1
fi
