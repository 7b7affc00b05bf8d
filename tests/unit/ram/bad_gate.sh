#!/bin/bash
# SRAM wrapper bench on bad clock gates

# usage: [RAM_JOBS=N] tests/unit/ram/bad_gate.sh [OUTPUT_FOLDER]
# Each case copies the wrappers into OUTPUT_FOLDER, changes one line of one gate's enable, and runs
# the bench of tests/unit/ram/run.sh on the copy. Exits 0 only when the bench fails on every copy,
# on the changed wrapper alone and on the expected clock pin.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/ram_bad}
mkdir -p "$out"

failed=0
count=0

# First bench line that starts with a pattern, without the bench's name
first() {
  grep -m 1 "^ram_bench: $1" "$2" | sed 's/^ram_bench: //'
}

# One bad copy: name, wrapper file, sed expression, wrapper name in the bench, expected faults
bad_case() {
  local name=$1 file=$2 expression=$3 wrapper=$4 expected=$5 also=${6:-$5}
  local folder="$out/$name" changed status others
  count=$((count + 1))
  echo "bad gate: $name, $file: sed '$expression'"

  # copy of the wrappers with one line changed
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "$root/rtl/afbin_icg_ram.sv" "$root"/rtl/afbin_ram_*.sv "$folder/rtl/"
  sed "$expression" "$root/rtl/$file" > "$folder/rtl/$file"
  changed=$(diff "$root/rtl/$file" "$folder/rtl/$file" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "bad gate: FAIL, $name: the copy of $file differs in $changed lines, expected 1"
    failed=$((failed + 1))
    return
  fi
  echo "bad gate: $name: $(diff "$root/rtl/$file" "$folder/rtl/$file" | grep '^>' | sed 's/^> *//')"

  # the bench must fail on the changed wrapper only
  bash "$here/run.sh" "$folder" "$folder/rtl" > "$folder/bench.log" 2>&1
  status=$?
  others=$(grep '^ram_bench: FAIL ' "$folder/run.log" 2>/dev/null | grep -v "^ram_bench: FAIL $wrapper " | grep -c .)
  if ! grep -q '^ram_bench: [0-9]* cycles of clk' "$folder/run.log" 2>/dev/null; then
    echo "bad gate: FAIL, $name: the bench did not build or run, see $folder/bench.log"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] && grep -q "^ram_bench: FAIL $expected" "$folder/run.log" && [ "$others" -eq 0 ] \
       && grep -q "^ram_bench: FAIL $also" "$folder/run.log" && ! grep -q '^ram_bench: PASS' "$folder/run.log"; then
    echo "bad gate: $name stopped: $(first "FAIL $expected" "$folder/run.log")"
    [ "$also" = "$expected" ] || echo "bad gate: $name stopped: $(first "FAIL $also" "$folder/run.log")"
    echo "bad gate: $name: $(first "FAIL, " "$folder/run.log")"
  else
    echo "bad gate: FAIL, $name: bench exit $status, $others faults outside $wrapper, expected '$expected' and '$also'"
    grep -m 3 '^ram_bench: \(FAIL\|PASS\)' "$folder/run.log"
    failed=$((failed + 1))
  fi
}

# enable stuck open
bad_case stuck_open afbin_ram_pool.sv \
  "s/\.enable    (enable | rst),/.enable    (1'b1),/" \
  pool "pool clk cycle [0-9]* at .*: 1 rising edges in a cycle without access"
# read gate on the write enable
bad_case read_on_write afbin_ram_headtail.sv \
  "s/\.enable    (read_enable | rst),/.enable    (write_enable | rst),/" \
  headtail "headtail rclk cycle [0-9]* at .*: [01] rising edges in a cycle with\(out\| an\) access"
# read access dropped, reset kept
bad_case read_dropped afbin_ram_table.sv \
  "s/\.enable    (read_enable | rst),/.enable    (rst),/" \
  table "table rclk cycle [0-9]* at .*: 0 rising edges in a cycle with an access" \
  "table read data cycle [0-9]*: word [0-9]* reads [0-9a-f]*, written"
# write access on pclk dropped, APB reset kept
bad_case write_dropped afbin_ram_table.sv \
  "s/\.enable    (write_enable | prst),/.enable    (prst),/" \
  table "table wclk cycle [0-9]* at .*: 0 rising edges in a cycle with an access"
# reset term dropped
bad_case reset_dropped afbin_ram_record.sv \
  "s/\.enable    (enable | rst),/.enable    (enable),/" \
  record "record clk cycle [0-9]* at .*: 0 rising edges in a cycle with rst or scan_en"
# write gate on the inverted clock: edges half a cycle late
bad_case late_edge afbin_ram_table.sv \
  "s/\.clk       (pclk),/.clk       (~pclk),/" \
  table "table wclk cycle [0-9]*: rising edge at [0-9.]* ns, not at the clock edge at [0-9.]* ns"
# macro read enable stuck high: the port reads at every edge of rst or scan_en
bad_case read_on_reset afbin_ram_headtail.sv \
  "s/\.ren_in    (read_enable),/.ren_in    (1'b1),/" \
  headtail "headtail read data cycle [0-9]*: changed from [0-9a-f]* to [0-9a-f]* without a read"

if [ "$failed" -eq 0 ]; then
  echo "bad gate: PASS, the bench failed on all $count bad copies"
else
  echo "bad gate: FAIL, $failed of $count bad copies not stopped as expected"
  exit 1
fi
