#!/usr/bin/env bash
# Lint and unit benches of the bin-list writer, record store, release and output buffer
set -u

root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=tests/unit/back/blw_rel
build=${BUILD_DIR:-build/blw}
cd "$root"
mkdir -p "$build"

# Macro and clock-gate cell models
# The project's macro models come from tb/models. The kit's clock-gate model is a UDP that Verilator
# cannot build, so the bench has its own.
models="tb/models/fakeregfile_128x64.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v $here/ICGx1_ASAP7_75t_R.sv
        tests/models/ICGx8DC_ASAP7_75t_SL.sv"
rtl="rtl/afbin_pkg.sv rtl/afbin_blw.sv rtl/afbin_rel.sv rtl/afbin_rel_queue.sv rtl/afbin_rec.sv rtl/afbin_out.sv
     rtl/afbin_icg.sv rtl/afbin_icg_ram.sv rtl/afbin_ram_headtail.sv rtl/afbin_ram_pool.sv rtl/afbin_ram_record.sv"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# Lint each unit
for unit in afbin_blw afbin_rel afbin_rec afbin_out; do
  echo "lint: $unit"
  verilator --lint-only -Wall --top-module "$unit" "$here/lint.vlt" $rtl $models > "$build/lint_$unit.log" 2>&1
  status=$?
  grep -E '^%(Warning|Error)' "$build/lint_$unit.log"
  record $status "lint $unit"
done

# Build and run each bench
for bench in tb_blw tb_rec tb_rel; do
  echo "bench: $bench, building"
  rm -rf "$build/$bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module "$bench" -Mdir "$build/$bench" \
    "$here/lint.vlt" $rtl $models "$here/$bench.sv" > "$build/$bench.build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$build/$bench.build.log"
    record 1 "$bench build"
    continue
  fi
  echo "bench: $bench, running"
  timeout 600 "$build/$bench/V$bench" > "$build/$bench.log" 2>&1
  status=$?
  grep -E '^(blw|rec|rel|ERROR|PASS|FAIL)|Assertion' "$build/$bench.log"
  if ! grep -q "^PASS $bench" "$build/$bench.log"; then
    status=1
  fi
  record $status "$bench"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
