#!/bin/bash
# Unit benches of the bin walker, admission and append crossbar.
# Builds each bench with Verilator (--binary --timing --assert), for the package's lane count and for
# three lanes, runs it, then runs each bench once with a broken reference, which must fail.
# BUILD_DIR sets the build folder (default: build/unit/walk_adm_xbar in the repository).
set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/walk_adm_xbar}
threads=${THREADS:-8}
mkdir -p "$build"
passed=0
failed=0

# Package copy with three lanes
sed 's/parameter int NUM_LANES = [0-9]*;/parameter int NUM_LANES = 3;/' "$repo/rtl/afbin_pkg.sv" > "$build/afbin_pkg_3.sv"

build_bench() {
  local bench=$1 unit=$2 pkg=$3 dir=$4
  echo "building $bench in $dir"
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$dir" --top-module "$bench" "$pkg" "$repo/rtl/afbin_$unit.sv" "$here/$bench.sv" -o "$bench" \
    > "$dir.build.log" 2>&1
}

run_bench() {
  local name=$1 expect=$2 binary=$3
  shift 3
  echo "running $name"
  "$binary" "$@" > "$build/$name.log" 2>&1
  local status=$?
  grep -E "^(walk|adm|xbar):" "$build/$name.log"
  if { [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q ": PASS" "$build/$name.log"; } ||
     { [ "$expect" = fail ] && [ $status -ne 0 ]; }; then
    echo "$name: as expected ($expect)"
    passed=$((passed + 1))
  else
    echo "$name: NOT as expected ($expect, exit $status), see $build/$name.log"
    failed=$((failed + 1))
  fi
}

for lanes in package 3; do
  if [ "$lanes" = package ]; then pkg=$repo/rtl/afbin_pkg.sv; else pkg=$build/afbin_pkg_3.sv; fi
  for pair in walk:walk adm:adm xbar:xbar; do
    unit=${pair%%:*}
    [ "$unit" = walk ] && [ "$lanes" = 3 ] && continue
    dir=$build/${unit}_$lanes
    if build_bench "tb_$unit" "$unit" "$pkg" "$dir"; then
      run_bench "${unit}_lanes_$lanes" pass "$dir/tb_$unit"
    else
      echo "tb_$unit: build failed, see $dir.build.log"
      failed=$((failed + 1))
    fi
  done
done

run_bench walk_broken_reference fail "$build/walk_package/tb_walk" +pairs=40 +break_reference
run_bench adm_broken_reference fail "$build/adm_package/tb_adm" +break_reference
run_bench xbar_broken_order fail "$build/xbar_package/tb_xbar" +break_order

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
