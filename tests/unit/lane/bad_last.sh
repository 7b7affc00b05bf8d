#!/bin/bash
# Lane bench on bad inputs for pairs that are not last

# usage: [LANE_JOBS=N] tests/unit/lane/bad_last.sh [OUTPUT_FOLDER]
# Run tests/unit/lane/run.sh with the same OUTPUT_FOLDER first, which builds the bench.
# Exits 0 only when the bench fails on both bad inputs, on the expected result and for the expected reason.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/lane/unit}
jobs=${LANE_JOBS:-8}
bench="$out/lane_build/lane_bench"
cases="$out/bad_last"
status=0

if [ ! -x "$bench" ]; then
  echo "bad last: FAIL, no lane bench at $bench; run tests/unit/lane/run.sh $out first"
  exit 1
fi
mkdir -p "$cases"

# bad expectation: one pair that is not last expects end of batch
echo "bad last: whole primitives, seed 6, one pair that is not last expects end of batch"
python3 "$here/lane_vectors.py" --out "$cases/expect" --pairs 20000 --seed 6 --primitives --bad-last \
  > "$cases/expect_vectors.log" || { echo "bad last: FAIL, vectors not written"; exit 1; }
changed=$(sed -n 's/^lane_vectors: bad input, result \([0-9]*\) .*/\1/p' "$cases/expect_vectors.log")
if [ -z "$changed" ]; then
  echo "bad last: FAIL, the generator named no changed result"
  exit 1
fi
"$bench" +vectors="$cases/expect" +take=100 +gap=0 +seed=6 +not_last_min=10000 > "$cases/expect.log" 2>&1
bench_status=$?
errors=$(grep -c '^lane_bench: ERROR' "$cases/expect.log")
if [ "$bench_status" -ne 0 ] && [ "$errors" -eq 1 ] && ! grep -q '^lane_bench: PASS' "$cases/expect.log" \
   && grep -Eq "^lane_bench: ERROR cycle [0-9]+: result $changed \(primitive [0-9a-f]{4}, viewport [0-7], last 0, .* want .*eob 1 .*got .*eob 0" "$cases/expect.log"; then
  echo "bad last: PASS, the bench failed on result $changed only: $(grep -m 1 '^lane_bench: ERROR' "$cases/expect.log")"
else
  echo "bad last: FAIL, exit $bench_status and $errors errors, expected a failure on result $changed only"
  grep -m 3 '^lane_bench: \(ERROR\|FAIL\|PASS\)' "$cases/expect.log"
  status=1
fi

# bad lane: a copy of the lane that ignores the last-pair mark, in the build folder only
echo "bad last: lane copy with end of batch on every pair of the primitive, whole primitives, seed 6"
mkdir -p "$cases/rtl"
sed 's/eob_q <= pair_flags\[FLAG_EOB\] & pair_last;/eob_q <= pair_flags[FLAG_EOB];/' "$root/rtl/afbin_lane.sv" \
  > "$cases/rtl/afbin_lane.sv"
if [ "$(diff "$root/rtl/afbin_lane.sv" "$cases/rtl/afbin_lane.sv" | grep -c '^>')" -ne 1 ]; then
  echo "bad last: FAIL, the lane copy does not differ in exactly one line"
  exit 1
fi
python3 "$here/lane_vectors.py" --out "$cases/lane" --pairs 20000 --seed 6 --primitives \
  > "$cases/lane_vectors.log" || { echo "bad last: FAIL, vectors not written"; exit 1; }
echo "bad last: building the lane bench on the copy"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module lane_bench \
     -Mdir "$cases/lane_build" -o lane_bench "$root/rtl/afbin_pkg.sv" "$root/rtl/afbin_fp_mul.sv" \
     "$root/rtl/afbin_fp_add.sv" "$root/rtl/afbin_fp_rcp.sv" "$root/rtl/afbin_fp_fix.sv" "$root/rtl/afbin_fp_cmp.sv" \
     "$root/rtl/afbin_edge_product.sv" "$root/rtl/afbin_ram_table.sv" "$root/rtl/afbin_icg.sv" "$root/rtl/afbin_icg_ram.sv" \
     "$cases/rtl/afbin_lane.sv" "$root/tb/models/fakeregfile_64x64.v" "$here/icg_model.sv" "$root/tests/models/ICGx8DC_ASAP7_75t_SL.sv" "$here/lane_bench.sv" \
     > "$cases/lane_build.log" 2>&1; then
  echo "bad last: FAIL, the bench on the copy did not build ($cases/lane_build.log)"
  exit 1
fi
"$cases/lane_build/lane_bench" +vectors="$cases/lane" +take=100 +gap=0 +seed=6 +not_last_min=10000 \
  > "$cases/lane.log" 2>&1
bench_status=$?
if [ "$bench_status" -ne 0 ] && ! grep -q '^lane_bench: PASS' "$cases/lane.log" \
   && grep -q "^lane_bench: ERROR cycle [0-9]*: result [0-9]* (.*last 0.*): end of batch 1 on a pair that is not its primitive's last" "$cases/lane.log"; then
  echo "bad last: PASS, the bench failed on the copy: $(grep -m 1 '^lane_bench: ERROR' "$cases/lane.log")"
else
  echo "bad last: FAIL, exit $bench_status, the bench did not fail on the copy for a pair that is not last"
  grep -m 3 '^lane_bench: \(ERROR\|FAIL\|PASS\)' "$cases/lane.log"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "bad last: PASS"
else
  echo "bad last: FAIL"
fi
exit "$status"
