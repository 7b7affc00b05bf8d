#!/bin/bash
# Lane unit benches

# usage: [LANE_JOBS=N] tests/unit/lane/run.sh [OUTPUT_FOLDER]  (N Verilator jobs, 8 by default)

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/lane/unit}
jobs=${LANE_JOBS:-8}

for tool in python3 verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "lane unit: FAIL, $tool not found"
    exit 1
  fi
done

rtl="$root/rtl/afbin_pkg.sv $root/rtl/afbin_fp_mul.sv $root/rtl/afbin_fp_add.sv $root/rtl/afbin_fp_rcp.sv
     $root/rtl/afbin_fp_fix.sv $root/rtl/afbin_fp_cmp.sv"
mkdir -p "$out"

# FP32 units against the model
echo "lane unit: writing FP32 vectors"
python3 "$here/fp_vectors.py" --out "$out/fp" --count 200000 --seed 1
echo "lane unit: building the FP32 bench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module fp_bench -Mdir "$out/fp_build" \
  -o fp_bench $rtl "$here/fp_bench.sv" > "$out/fp_build.log"
echo "lane unit: running the FP32 bench"
"$out/fp_build/fp_bench" +vectors="$out/fp" | grep -E '^fp_bench: (PASS|FAIL|MISMATCH|checked)'

# whole lane against the model, with back-pressure and gaps
echo "lane unit: building the lane bench"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module lane_bench -Mdir "$out/lane_build" \
  -o lane_bench $rtl "$root/rtl/afbin_edge_product.sv" "$root/rtl/afbin_ram_table.sv" "$root/rtl/afbin_icg.sv" "$root/rtl/afbin_icg_ram.sv" \
  "$root/rtl/afbin_lane.sv" "$root/tb/models/fakeregfile_64x64.v" "$here/icg_model.sv" "$root/tests/models/ICGx8DC_ASAP7_75t_SL.sv" "$here/lane_bench.sv" > "$out/lane_build.log"

# The last three runs send whole primitives of 0 to 8 pairs, so most pairs are not their primitive's
# last, and 40 % of the primitives carry end of batch.
runs=("1 100 0 pairs" "2 30 0 pairs" "3 60 4 pairs" "4 10 1 pairs" "5 100 20 pairs"
      "6 100 0 primitives" "7 40 2 primitives" "8 10 1 primitives")
for run in "${runs[@]}"; do
  read -r seed take gap unit <<< "$run"
  echo "lane unit: lane run, seed $seed, take $take%, gaps up to $gap, $unit"
  if [ "$unit" = primitives ]; then
    python3 "$here/lane_vectors.py" --out "$out/lane_$seed" --pairs 20000 --seed "$seed" --primitives
    not_last_min=10000
  else
    python3 "$here/lane_vectors.py" --out "$out/lane_$seed" --pairs 20000 --seed "$seed"
    not_last_min=0
  fi
  "$out/lane_build/lane_bench" +vectors="$out/lane_$seed" +take="$take" +gap="$gap" +seed="$seed" \
    +not_last_min="$not_last_min" | grep -E '^lane_bench: (PASS|FAIL|ERROR|[0-9]+ pairs sent|[0-9]+ results of pairs)'
done

echo "lane unit: PASS"
