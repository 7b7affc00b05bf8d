#!/bin/sh
# Floorplan check tests
# Usage: tests/layout/floorplan_bad.sh [BUILD_FOLDER]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
layouts=${1:-build/afbin}
build=${FLOORPLAN_TEST_BUILD:-build/checks/floorplan_test}
threads=${THREADS:-4}
checks=flow/checks
mkdir -p "$build"
passed=0
failed=0

fail() {
  echo "floorplan test: FAIL: $*"
  exit 1
}

# Read a layout: read LAYOUT REPORT
read_floorplan() {
  LAYOUT=$1 REPORT=$2 THREADS=$threads openroad -no_splash -exit $checks/floorplan_read.tcl \
    > "$2.log" 2>&1 || fail "floorplan_read.tcl failed on $1, see $2.log"
}

# Judge a report: expect NAME STATUS RULE REPORT [OPTIONS]
# A rule of '-' asks for the status alone; otherwise that rule must be the one to fail.
expect() {
  name=$1
  wanted=$2
  rule=$3
  shift 3
  python3 $checks/floorplan_check.py --floorplan-inventory "$build/floorplan.inventory" \
    --chains "$layouts/reports/scan_chains.txt" "$@" > "$build/$name.out" 2>&1
  status=$?
  if [ "$status" -eq "$wanted" ] && { [ "$rule" = - ] || grep -q "^floorplan: $rule: FAIL" "$build/$name.out"; }; then
    passed=$((passed + 1))
    echo "floorplan test: $name: exit $status as expected: $(grep -m 1 'FAIL\|PASS' "$build/$name.out")"
  else
    failed=$((failed + 1))
    echo "floorplan test: $name: MISSED, exit $status where $wanted ($rule) was expected, see $build/$name.out"
    tail -n 3 "$build/$name.out"
  fi
}

# Change the report: alter NAME AWK_PROGRAM
alter() {
  awk "$2" "$build/real.floorplan" > "$build/$1.floorplan"
}

for file in 6_final.def 2_floorplan.def 3_place.def reports/scan_chains.txt; do
  [ -f "$layouts/$file" ] || fail "no $layouts/$file"
done
command -v openroad > /dev/null || fail "openroad is not on PATH"

# Real layout
echo "floorplan test: reading $layouts/6_final.def and the floorplan's inventory"
read_floorplan "$layouts/6_final.def" "$build/real.floorplan"
LAYOUT=$layouts/2_floorplan.def REPORT=$build/floorplan.inventory THREADS=$threads \
  openroad -no_splash -exit $checks/inventory.tcl > "$build/inventory.log" 2>&1 \
  || fail "inventory.tcl failed, see $build/inventory.log"
expect real 0 - "$build/real.floorplan"

# Unreadable reports
sed '3s/$/ 0.000/' "$build/real.floorplan" > "$build/garbled.floorplan"
expect garbled 2 - "$build/garbled.floorplan"
grep -v '^END' "$build/real.floorplan" > "$build/truncated.floorplan"
expect truncated 2 - "$build/truncated.floorplan"

# Outline: a die 10% wider, a starting utilisation target of 70%
alter wide_die '$1 == "DIE" {$4 = sprintf("%.3f", 1.1 * $4)} {print}'
expect wide_die 1 outline "$build/wide_die.floorplan"
sed 's/^set fp_utilisation .*/set fp_utilisation 0.70/' flow/config.tcl > "$build/utilisation_config.tcl"
expect utilisation 1 outline "$build/real.floorplan" --config "$build/utilisation_config.tcl"

# Keep-outs: a cell 0.3 um from a pin edge, a column moved 2 um into its channel
alter halo '{print} $1 == "MACRO" && $4 == "MY" && !done {
  printf "CELL intruder %.3f %.3f %.3f %.3f\n", $7 + 0.3, $6 + 5, $7 + 0.7, $6 + 5.27; done = 1}'
expect halo 1 keep-outs "$build/halo.floorplan"
alter channel '$1 == "MACRO" && $4 == "R0" && !done {$5 -= 2; $7 -= 2; $9 -= 2; $11 -= 2; done = 1} {print}'
expect channel 1 keep-outs "$build/channel.floorplan"

# Orientation: a macro turned R90, a macro with its pins on the north edge, a macro left unplaced
alter turned '$1 == "MACRO" && !done {$4 = "R90"; done = 1} {print}'
expect turned 1 orientation "$build/turned.floorplan"
alter north_pins '$1 == "MACRO" && !done {$9 = $5; $10 = $8 - 0.05; $11 = $7; $12 = $8; done = 1} {print}'
expect north_pins 1 orientation "$build/north_pins.floorplan"
alter unplaced '!($1 == "MACRO" && $2 == "u_rec.u_bank1_low.u_macro") {print}'
expect unplaced 1 orientation "$build/unplaced.floorplan"

# Pins: a geo pin on the east edge, a rast pin on M5, an APB pin at x 300 um, clk east of rst_n
alter geo_east '$1 == "DIE" {east = $4} $1 == "PORT" && $2 == "geo_data[0]" {$4 = east - 0.084; $6 = east} {print}'
expect geo_east 1 pins "$build/geo_east.floorplan"
alter rast_layer '$1 == "PORT" && $2 == "rast_valid" {$3 = "M5"} {print}'
expect rast_layer 1 pins "$build/rast_layer.floorplan"
alter apb_far '$1 == "PORT" && $2 == "apb_psel" {$4 = 300; $6 = 300.024} {print}'
expect apb_far 1 pins "$build/apb_far.floorplan"
alter clk_east '$1 == "PORT" && $2 == "clk" {$4 = 200; $6 = 200.024} {print}'
expect clk_east 1 pins "$build/clk_east.floorplan"

# Scan: a chain missing, a chain over both clocks, the APB pair on clk, a flop off the chains, a chain cut open
alter chain_missing '!($1 == "CHAIN" && $2 == "scan_in[15]") {print}'
expect chain_missing 1 scan "$build/chain_missing.floorplan"
alter both_clocks '$1 == "CHAIN" && $2 == "scan_in[3]" {$5 = "clk,pclk"} {print}'
expect both_clocks 1 scan "$build/both_clocks.floorplan"
alter apb_on_clk '$1 == "CHAIN" && $2 == "scan_in[0]" {$5 = "clk"} {print}'
expect apb_on_clk 1 scan "$build/apb_on_clk.floorplan"
alter extra_flop '$1 == "END" {$3 += 1} {print}'
expect extra_flop 1 scan "$build/extra_flop.floorplan"
alter open_chain '$1 == "CHAIN" && $2 == "scan_in[5]" {$3 = "open"} {print}'
expect open_chain 1 scan "$build/open_chain.floorplan"

# Tie-driven clocks: the real layout's unused spares (spare_*, CLK and SI tie-driven) are left
# out; a flop of another name with a tied CLK fails, and so does a spare whose SI is not tied;
# a used spare (CLK on a clock, so no TIED line) counts as a scan flop and is on no chain
grep '^floorplan: scan:' "$build/real.out"
grep -q '^TIED spare_[^ ]* si_tied$' "$build/real.floorplan" || fail "the real layout has no unused spare flop"
alter tied_flop '$1 == "END" {print "TIED u_tied_reg si_tied"; $3 += 1} {print}'
expect tied_flop 1 scan "$build/tied_flop.floorplan"
grep -q 'floorplan: scan: u_tied_reg has a tie-driven CLK and is no unused spare' "$build/tied_flop.out" \
  || fail "the tied flop is not named as a fault"
alter spare_si_free '$1 == "TIED" && $2 ~ /^spare_/ && !done {$3 = "si_free"; done = 1} {print}'
expect spare_si_free 1 scan "$build/spare_si_free.floorplan"
alter used_spare '$1 == "TIED" && $2 ~ /^spare_/ && !done {done = 1; next} {print}'
expect used_spare 1 scan "$build/used_spare.floorplan"
grep -q 'floorplan: scan: 1 scan flops are on no chain' "$build/used_spare.out" || fail "the used spare is not the flop on no chain"

# Layers: routing up to M8, signal routing starting above the clock's lowest layer
sed 's/^set max_routing_layer .*/set max_routing_layer M8/' flow/config.tcl > "$build/m8_config.tcl"
expect top_m8 1 layers "$build/real.floorplan" --config "$build/m8_config.tcl"
sed 's/^set min_routing_layer .*/set min_routing_layer M5/' flow/config.tcl > "$build/m5_config.tcl"
expect bottom_m5 1 layers "$build/real.floorplan" --config "$build/m5_config.tcl"

# A layout whose input FIFO macro is turned R90, read afresh
echo "floorplan test: reading $layouts/3_place.def with one macro turned"
sed '/^ *- u_ifq.u_ram_low.u_macro fakeram7_64x256 /s/) FN ;/) W ;/' "$layouts/3_place.def" > "$build/turned.def"
grep -q 'u_ifq.u_ram_low.u_macro fakeram7_64x256 .*) W ;' "$build/turned.def" || fail "no FIFO macro to turn in $layouts/3_place.def"
read_floorplan "$build/turned.def" "$build/turned_layout.floorplan"
rm -f "$build/turned.def"
expect turned_layout 1 orientation "$build/turned_layout.floorplan"

# Verdict
echo "floorplan test: $passed passed, $failed failed"
[ $failed -eq 0 ] || fail "$failed cases did not behave as expected"
echo "floorplan test: PASS: the check passes the real layout and fails on every bad input"
