#!/bin/sh
# Cell model writer on bad inputs
# Usage: tests/scan/cells_bad.sh [BUILD_FOLDER]
# tools/cells.py writes the cell models of the scan flush test and of the gate-level power run.
# Each case spoils one input, in a copy of the kit made of links or in a small netlist; the
# writer must fail and name the fault. The clean copy must pass first.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bad=${1:-build/checks/cells_bad}
passed=0
failed=0

fail() {
  echo "cells-bad: FAIL: $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
for folder in "$kit/lib/NLDM" "$kit/verilog/stdcell"; do
  [ -d "$folder" ] || fail "no kit folder $folder"
done
rm -rf "$bad"
mkdir -p "$bad"
bad=$(cd "$bad" && pwd)

# Copy of the kit's model sources as links: kit_copy NAME; prints its FLOW_HOME
kit_copy() {
  home="$bad/$1/flow"
  mkdir -p "$home/platforms/asap7/lib/NLDM" "$home/platforms/asap7/verilog/stdcell"
  for file in "$kit"/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*; do
    ln -s "$file" "$home/platforms/asap7/lib/NLDM/"
  done
  ln -s "$kit/verilog/stdcell/empty.v" "$home/platforms/asap7/verilog/stdcell/"
  echo "$home"
}

# Small netlist with kit cells of two flavours, a scan flop, a clock gate and a macro
netlist="$bad/small.v"
cat > "$netlist" <<'EOF'
module small (clk, a, y, q);
 input clk;
 input a;
 output y;
 output q;
 wire n;
 wire g;
 INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n));
 ICGx8DC_ASAP7_75t_SL u_gate (.CLK(clk), .ENA(n), .SE(1'b0), .GCLK(g));
 SDFHx1_ASAP7_75t_R \u_flop[0]  (.CLK(g), .D(n), .SE(1'b0), .SI(1'b0), .QN(y));
 fakeram_256x64 u_ram (.clk(clk));
 TAPCELL_ASAP7_75t_L u_tap ();
endmodule
EOF

# Run the writer on one case: run NAME FLOW_HOME [ARGUMENTS]
run() {
  name=$1
  home=$2
  shift 2
  FLOW_HOME=$home python3 tools/cells.py "$bad/$name/models" "$@" > "$bad/$name.log" 2>&1
}

# Expect a failure that names the fault: expect NAME PATTERN FLOW_HOME [ARGUMENTS]
expect() {
  name=$1
  pattern=$2
  shift 2
  run "$name" "$@"
  status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$bad/$name.log"; then
    passed=$((passed + 1))
    echo "cells-bad: $name: failed as expected: $(grep -m 1 -- "$pattern" "$bad/$name.log")"
  else
    failed=$((failed + 1))
    echo "cells-bad: $name: MISSED, exit $status, no line with '$pattern', see $bad/$name.log"
    tail -n 3 "$bad/$name.log"
  fi
}

# Clean copy of the kit and the small netlist pass
home=$(kit_copy clean)
run clean "$home" --netlist "$netlist" --macros tb/models/*.v || { cat "$bad/clean.log"; fail "the clean inputs do not pass"; }
[ -s "$bad/clean/models/cells.f" ] || fail "the clean run wrote no cells.f"
echo "cells-bad: clean: $(grep -c . "$bad/clean/models/cells.f") model files; $(grep -m 1 'kit cells in' "$bad/clean.log")"

# No FLOW_HOME
expect no_flow_home "FAIL: FLOW_HOME is not set" ""

# Kit without its SLVT sequential Liberty
home=$(kit_copy no_seq_liberty)
rm "$home"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_*.lib*
expect no_seq_liberty "FAIL: no Liberty matches .*SEQ_SLVT_TT" "$home"

# Kit without its LVT combinational Liberty of the AO group
home=$(kit_copy no_ao_liberty)
rm "$home"/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_*.lib*
expect no_ao_liberty "FAIL: no Liberty matches .*AO_LVT_TT" "$home"

# Kit without the physical cells' empty models
home=$(kit_copy no_empty_models)
rm "$home/platforms/asap7/verilog/stdcell/empty.v"
expect no_empty_models "FAIL: missing .*empty.v" "$home"

# A flop whose next state names a pin the cell does not have
home=$(kit_copy bad_next_state)
seq=$(ls "$home"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib)
rm "$seq"
sed '/cell (DFFHQNx1_ASAP7_75t_R)/,/next_state/s/next_state : "!D"/next_state : "!DX"/' \
  "$kit/lib/NLDM/$(basename "$seq")" > "$seq"
grep -q 'next_state : "!DX"' "$seq" || fail "no spoilt next_state in $seq"
expect bad_next_state "FAIL: .*DFFHQNx1_ASAP7_75t_R: expression '!DX' names DX" "$home"

# A clock gate of another kind
home=$(kit_copy other_gate)
seq=$(ls "$home"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_*.lib)
rm "$seq"
sed '/cell (ICGx8DC_ASAP7_75t_SL)/,/clock_gating_integrated_cell/s/latch_posedge_precontrol/latch_posedge_postcontrol/' \
  "$kit/lib/NLDM/$(basename "$seq")" > "$seq"
expect other_gate "FAIL: .*ICGx8DC_ASAP7_75t_SL: clock gate latch_posedge_postcontrol" "$home"

# Liberty cut after its second cell: the library group is not closed
home=$(kit_copy cut_liberty)
seq=$(ls "$home"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib)
rm "$seq"
line=$(grep -n '^ *cell (' "$kit/lib/NLDM/$(basename "$seq")" | sed -n 3p | cut -d: -f1)
[ -n "$line" ] || fail "no third cell in $(basename "$seq")"
head -n $((line - 1)) "$kit/lib/NLDM/$(basename "$seq")" > "$seq"
expect cut_liberty "FAIL: .*1 groups not closed" "$home"

# Liberty cut in the middle of a table
home=$(kit_copy cut_table)
seq=$(ls "$home"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib)
rm "$seq"
head -n 5000 "$kit/lib/NLDM/$(basename "$seq")" > "$seq"
expect cut_table "FAIL: .*unparsed Liberty text" "$home"

# No netlist
home=$(kit_copy no_netlist)
expect no_netlist "FAIL: missing $bad/none.v" "$home" --netlist "$bad/none.v" --macros tb/models/*.v

# No macro model
expect no_macro_model "FAIL: missing $bad/none_ram.v" "$home" --netlist "$netlist" --macros "$bad/none_ram.v"

# A kit cell without a model
sed 's/INVx1_ASAP7_75t_SL/INVx9_ASAP7_75t_SL/' "$netlist" > "$bad/unknown_cell.v"
expect unknown_cell "FAIL: .*kit cells without a model: \['INVx9_ASAP7_75t_SL'\]" "$home" \
  --netlist "$bad/unknown_cell.v" --macros tb/models/*.v

# A master that is neither a kit cell nor a macro model
expect no_macro "FAIL: .*neither kit cells nor macro models: \['fakeram_256x64'\]" "$home" \
  --netlist "$netlist" --macros tb/models/fakeram7_64x256.v

echo "cells-bad: $passed failed as expected, $failed missed"
[ "$failed" -eq 0 ] || fail "$failed bad inputs went unseen"
echo "cells-bad: PASS: every bad input made tools/cells.py fail"
