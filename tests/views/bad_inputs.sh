#!/bin/sh
# Hand-off view checks on bad inputs
# Usage: tests/views/bad_inputs.sh [VIEWS_DIR]
# Each case corrupts a copy of one view and runs its check, which must fail and name the
# fault. The views, and the facts and slacks of `make views-check`, must exist first; that
# run is the clean one.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
views=${1:-build/afbin/views}
design=${DESIGN:-afbin}
check=${VIEWS_CHECK_DIR:-$views/check}
bad=${VIEWS_BAD_DIR:-$views/bad_inputs}
threads=${THREADS:-3}
python=${PYTHON_EXE:-python3}
facts=$check/facts.txt
passed=0
failed=0

fail() {
  echo "views-bad: FAIL: $*"
  exit 1
}

# Expect a check to fail and name the fault: expect NAME PATTERN COMMAND...
expect() {
  name=$1
  pattern=$2
  shift 2
  echo "views-bad: $name"
  "$@" > "$bad/$name.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "VIEWS FAIL" "$bad/$name.log" && grep -q -- "$pattern" "$bad/$name.log"; then
    passed=$((passed + 1))
    echo "views-bad: $name: failed as expected: $(grep -m 1 -- "$pattern" "$bad/$name.log")"
  else
    failed=$((failed + 1))
    echo "views-bad: $name: MISSED, exit $status, no VIEWS FAIL naming '$pattern', see $bad/$name.log"
    tail -n 3 "$bad/$name.log"
  fi
}

for file in $design.gds $design.lef $design.v $design.spef ${design}_func.sdc ${design}_shift.sdc ${design}_SS.lib ${design}_FF.lib ${design}_TT.lib \
    check/facts.txt check/sdc_func_SS_source.txt; do
  case $file in
    check/*) path=$check/${file#check/} ;;
    *) path=$views/$file ;;
  esac
  [ -s "$path" ] || fail "no $path: run make views and make views-check first"
done
command -v openroad > /dev/null || fail "openroad is not on PATH"
command -v sta > /dev/null || fail "sta is not on PATH"
mkdir -p "$bad"

# GDS: one macro gone
echo "views-bad: writing a GDS without one fakeram_256x128"
$python - "$views/$design.gds" "$bad/$design.gds" "$design" > "$bad/gds_write.log" 2>&1 <<'EOF' || fail "could not write the bad GDS, see $bad/gds_write.log"
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[3])
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name == "fakeram_256x128":
        instance.delete()
        break
layout.write(sys.argv[2])
EOF
expect gds_missing_macro "instances of fakeram_256x128" \
  $python flow/views/check_gds.py --design "$design" "$bad/$design.gds" "$facts"

# LEF: a pin gone, a pin off its edge, no obstruction on M7
awk '/^  PIN rast_valid$/ {skip = 1} !skip {print} /^  END rast_valid$/ {skip = 0}' "$views/$design.lef" > "$bad/missing_pin.lef"
expect lef_missing_pin "port rast_valid has no pin" \
  env VIEW="$bad/missing_pin.lef" FACTS="$facts" openroad -no_splash -exit flow/views/check_lef.tcl

awk '/^  PIN geo_valid$/ {pin = 1} pin && $1 == "RECT" {$2 = $2 + 1; $4 = $4 + 1; pin = 0; print "        " $0; next} {print}' \
  "$views/$design.lef" > "$bad/moved_pin.lef"
expect lef_moved_pin "pin geo_valid has" \
  env VIEW="$bad/moved_pin.lef" FACTS="$facts" openroad -no_splash -exit flow/views/check_lef.tcl

awk '/^  OBS$/ {obs = 1} obs && /^    LAYER M7 ;$/ {getline; next} {print}' "$views/$design.lef" > "$bad/no_m7_obstruction.lef"
expect lef_no_m7_obstruction "no obstruction on M7" \
  env VIEW="$bad/no_m7_obstruction.lef" FACTS="$facts" openroad -no_splash -exit flow/views/check_lef.tcl

# Liberty: the FF model written at the slow corner
sed "s/^library (${design}_SS)/library (${design}_FF)/" "$views/${design}_SS.lib" > "$bad/${design}_FF.lib"
expect liberty_wrong_corner "FF: voltage and temperature" \
  env FACTS="$facts" MODEL_SS="$views/${design}_SS.lib" MODEL_FF="$bad/${design}_FF.lib" MODEL_TT="$views/${design}_TT.lib" \
  sta -no_splash -exit flow/views/check_liberty.tcl

# Netlist: one instance of a cell that the kit lacks
sed '0,/^ SDFHx1_ASAP7_75t_R /s//  SDFHx9_ASAP7_75t_R /' "$views/$design.v" > "$bad/$design.v"
cmp -s "$views/$design.v" "$bad/$design.v" && fail "the netlist copy did not change"
expect netlist_unknown_cell "netlist" \
  env VIEW="$bad/$design.v" KIND=logical FACTS="$facts" THREADS="$threads" \
  openroad -no_splash -threads "$threads" -exit flow/views/check_netlist.tcl

# SPEF: the parasitics of one loaded net gone
awk '/^\*D_NET / {blocks++} blocks == 1 {next} {print}' "$views/$design.spef" > "$bad/$design.spef"
expect spef_missing_net "loads and no parasitics" \
  env VIEW="$bad/$design.spef" NETLIST="$views/$design.v" sta -no_splash -threads "$threads" -exit flow/views/check_spef.tcl

# SDC: a sourced file, a library name, and output delays with the clock arrival added
# The SDC checks run in openroad, as the writer does (flow/views/check_sdc.tcl says why).
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/${design}_func.sdc"; } > "$bad/sources.sdc"
expect sdc_sources_file "is no command of a self-contained SDC" \
  env MODE=func CORNER=TT VIEW="$bad/sources.sdc" NETLIST="$views/$design.v" FACTS="$facts" \
  openroad -no_splash -threads "$threads" -exit flow/views/check_sdc.tcl

sed 's/^set_driving_cell -lib_cell/set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell/' \
  "$views/${design}_func.sdc" > "$bad/library.sdc"
expect sdc_library_name "library name" \
  env MODE=func CORNER=FF VIEW="$bad/library.sdc" NETLIST="$views/$design.v" FACTS="$facts" \
  openroad -no_splash -threads "$threads" -exit flow/views/check_sdc.tcl

awk '/^set_output_delay .*get_clocks \{clk\}\] -max / {$2 = sprintf("%.4f", 730 - $2)} {print}' \
  "$views/${design}_func.sdc" > "$bad/output_sign.sdc"
expect sdc_output_sign "the flow's constraints give" \
  env MODE=func CORNER=SS VIEW="$bad/output_sign.sdc" NETLIST="$views/$design.v" SPEF="$views/$design.spef" FACTS="$facts" \
  SLACKS="$check/sdc_func_SS_source.txt" openroad -no_splash -threads "$threads" -exit flow/views/check_sdc.tcl

# SDC: a shift-mode file whose early input delays differ from the functional ones by 1 ps
awk '/^set_input_delay .*get_clocks \{clk\}\] -min / {$2 = sprintf("%.4f", $2 + 1)} {print}' \
  "$views/${design}_shift.sdc" > "$bad/shift_delay.sdc"
expect sdc_shift_delay "differs in" \
  env MODE=shift CORNER=FF VIEW="$bad/shift_delay.sdc" NETLIST="$views/$design.v" FACTS="$facts" \
  SAME_DELAYS="$views/${design}_func.sdc" openroad -no_splash -threads "$threads" -exit flow/views/check_sdc.tcl

echo "views-bad: $passed failed as expected, $failed missed"
[ "$failed" -eq 0 ]
