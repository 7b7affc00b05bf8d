#!/bin/bash
# Front-end unit benches
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit/front
mkdir -p "$build"

rtl=$root/rtl
common="$rtl/afbin_pkg.sv $rtl/afbin_sync.sv"
declare -A sources
sources[ifq_tb]="$common $rtl/afbin_ifq.sv $rtl/afbin_ram_fifo.sv $rtl/afbin_icg_ram.sv $root/tests/models/ICGx8DC_ASAP7_75t_SL.sv $root/tb/models/fakeram7_64x256.v"
# The reset bypass instantiates the kit's AO22 cell, so its model comes from the kit.
cells=${FLOW_HOME:?FLOW_HOME names the flow and its asap7 platform}/platforms/asap7/verilog/stdcell
sources[regs_tb]="$common $cells/asap7sc7p5t_AO_RVT_TT_201020.v $rtl/afbin_rst.sv $rtl/afbin_dft.sv $rtl/afbin_regs_apb.sv $rtl/afbin_regs_core.sv $rtl/afbin_regs.sv"

passed=0
failed=0
for bench in ifq_tb regs_tb; do
  echo "building $bench"
  mkdir -p "$build/$bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 4 --top-module $bench \
       --Mdir "$build/$bench" -o $bench ${sources[$bench]} "$root/tests/unit/front/$bench.sv" \
       > "$build/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build, see $build/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi
  echo "running $bench"
  if (cd "$root" && "$build/$bench/$bench") 2>&1 | tee "$build/$bench/run.log" && grep -q " 0 failed" "$build/$bench/run.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $bench"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
