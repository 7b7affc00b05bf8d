#!/bin/sh
# Scan flush test
# Usage: tests/scan/run.sh [NETLIST.v | LAYOUT.def] [CHAIN_REPORT]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
input=${1:-build/afbin/6_final.def}
report=${2:-build/afbin/reports/scan_chains.txt}
build=${SCAN_BUILD:-build/checks/scan}
threads=${THREADS:-4}
here=tests/scan
mkdir -p "$build"

fail() {
  echo "scan: FAIL: $*"
  exit 1
}

[ -f "$input" ] || fail "no input $input"
[ -f "$report" ] || fail "no chain report $report"
command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Netlist of the layout
# OpenROAD writes it from the DEF; physical cells have empty models.
case "$input" in
  *.def)
    netlist="$build/$(basename "$input" .def).v"
    echo "scan: writing $netlist from $input"
    if ! LAYOUT="$input" NETLIST="$netlist" THREADS="$threads" openroad -no_splash -exit flow/checks/write_netlist.tcl \
        > "$build/write_netlist.log" 2>&1; then
      tail -n 5 "$build/write_netlist.log"
      fail "netlist not written, see $build/write_netlist.log"
    fi
    ;;
  *)
    netlist=$input
    ;;
esac
[ -s "$netlist" ] || fail "empty netlist $netlist"

# Rename instances that Verilator refuses
python3 $here/chains.py rename "$netlist" "$build/netlist.v" || fail "netlist not read"

# Cell models and chain list
python3 tools/cells.py "$build/cells" --netlist "$build/netlist.v" --macros tb/models/*.v > "$build/cells.log" 2>&1 \
  || { cat "$build/cells.log"; fail "no cell models"; }
models=$(grep -v '^cells:' "$build/cells.log")
python3 $here/chains.py list "$report" "$build/chains.txt" || fail "chain report not parsed"
# Unused spares (spare_* with CLK and SI tie-driven) are on no chain and are left out.
counts=$(python3 $here/chains.py count "$netlist") || fail "netlist not read"
scan_flops=${counts% *}
spares=${counts#* }
case "$counts" in
  *[!0-9\ ]*) fail "unparsed count '$counts' of $netlist" ;;
  [0-9]*" "[0-9]*) ;;
  *) fail "unparsed count '$counts' of $netlist" ;;
esac
echo "scan: $scan_flops scan flops in $netlist, $spares unused spare flops left out"
[ "$scan_flops" -gt 0 ] || fail "no scan flop in $netlist"

# Build and run one netlist: build_and_flush NAME NETLIST
build_and_flush() {
  name=$1
  design=$2
  folder="$build/$name"
  start=$(date +%s)
  echo "scan: $name: verilating $design"
  # Functions cut to 2,000 statements build at -O1 in about 4 minutes on 4 threads.
  # Uncut, one 3.6 MB file of the netlist took 20 minutes to compile alone.
  if ! verilator --cc --exe --build --no-timing -j "$threads" --top-module afbin \
      -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial unique \
      --output-split 5000 --output-split-cfuncs 2000 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
      --Mdir "$folder" -o flush "$root/$here/flush.cpp" $models tb/models/*.v "$design" \
      > "$folder.build.log" 2>&1; then
    tail -n 20 "$folder.build.log"
    echo "scan: $name: build failed, see $folder.build.log"
    return 2
  fi
  echo "scan: $name: built in $(( $(date +%s) - start )) s"
  start=$(date +%s)
  "$folder/flush" "$build/chains.txt" "$scan_flops" "$spares" > "$folder.log" 2>&1
  status=$?
  cat "$folder.log"
  echo "scan: $name: flushed in $(( $(date +%s) - start )) s, exit $status"
  return $status
}

# Flush the netlist
mkdir -p "$build/netlist" "$build/broken"
build_and_flush netlist "$build/netlist.v"
real=$?
[ $real -eq 2 ] && fail "the netlist did not build"

# Flush a copy with one link cut
# The test must see that copy fail, or it proves nothing.
python3 $here/chains.py cut "$build/netlist.v" "$report" "$build/broken.v" || fail "no broken copy"
build_and_flush broken "$build/broken.v"
broken=$?
[ $broken -eq 2 ] && fail "the broken copy did not build"
if [ $broken -eq 0 ]; then
  echo "scan: the copy with a cut chain flushed: the test cannot see a broken chain"
else
  echo "scan: the copy with a cut chain failed, as it must"
fi

# Verdict
if [ $real -ne 0 ]; then
  fail "$netlist does not flush"
fi
[ $broken -ne 0 ] || fail "a broken chain went unseen"
echo "scan: PASS: every chain of $netlist flushes, and a cut chain fails; $spares unused spare flops left out"
