#!/bin/sh
# Macro probe test through the RAM wrappers: the legal case passes and every faulty case is
# stopped by its probe, with the expected message
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${PROBES_BUILD:-build/probes_gated_test}
mkdir -p "$build"

# build once
echo "build: probe test through the RAM wrappers"
if ! verilator --binary --timing -j "${THREADS:-2}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module probes_test --Mdir "$build" -o probes_test \
    tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tests/models/ICGx8DC_ASAP7_75t_SL.sv \
    rtl/afbin_icg_ram.sv rtl/afbin_ram_pool.sv rtl/afbin_ram_headtail.sv \
    tests/probes/afbin_probes.sv tests/probes/probes_test.sv \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build: FAIL"
  exit 1
fi

# run each case and compare its verdict and message with the expected ones
fail=0
while IFS='|' read -r name expected message; do
  [ -n "$name" ] || continue
  log="$build/$name.log"
  "$build/probes_test" +case="$name" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^PROBE TEST PASS' "$log" && ! grep -q 'macro probe' "$log"; then
    verdict=pass
  elif [ $status -ne 0 ] && grep -q "macro probe .*$message" "$log"; then
    verdict=stop
  else
    verdict=other
  fi
  if [ "$verdict" = "$expected" ]; then
    echo "case $name: $verdict, as expected${message:+: $(grep -m 1 -o "macro probe .*$message.*" "$log")}"
  else
    echo "case $name: $verdict, expected $expected${message:+ with '$message'}"
    tail -5 "$log"
    fail=$((fail + 1))
  fi
done <<'CASES'
legal|pass|
pool_reread|stop|u_pool.u_macro.u_probe: pool read of chunk address 3,
pool_unwritten|stop|u_pool.u_macro.u_probe: pool read of chunk address 4,
pool_before_reset|stop|u_pool.u_macro.u_probe: pool read of chunk address 3,
table_reread|stop|u_table.u_probe: table read of word 9 without write-back
table_unwritten|stop|u_table.u_probe: table read of word 8 without write-back
table_idle_read|stop|u_table.u_probe: table read of word 9 without write-back
read_clock_idle|stop|u_table.u_probe: read clock rose 1 times in a cycle without read enable
write_clock_idle|stop|u_table.u_probe: write clock rose 1 times in a cycle without write enable
read_clock_missing|stop|u_table.u_probe: read clock rose 0 times in a cycle with read enable
write_clock_missing|stop|u_table.u_probe: write clock rose 0 times in a cycle with write enable
CASES

if [ $fail -eq 0 ]; then
  echo "PROBE TEST PASS"
else
  echo "PROBE TEST FAIL: $fail cases"
  exit 1
fi
