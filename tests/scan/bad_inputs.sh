#!/bin/sh
# Scan flush on bad inputs: unused spares, a tied clock and used spares
# Usage: tests/scan/bad_inputs.sh
# Each case is a netlist of the top's ports with two chains (2 flops on pclk, 3 on clk), two
# unused spare flops (spare_*, CLK and SI on a TIELO net) and a chain report; tests/scan/run.sh
# flushes it as it flushes the layout's netlist. The flush must leave the unused spares out
# and pass, fail on a flop of another name whose clock is tied, count a used spare as a scan
# flop (so one on no chain fails) and pass a used spare stitched into a chain.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bad=${SCAN_BAD_BUILD:-build/checks/scan_bad}
here=tests/scan
passed=0
failed=0
mkdir -p "$bad"

fail() {
  echo "scan-bad: FAIL: $*"
  exit 1
}

# Netlist of a case: netlist FILE EXTRA_CELLS STITCHED_SPARE
# EXTRA_CELLS are added lines; with STITCHED_SPARE=1 spare_c000_dff1 is the fourth flop of
# scan_in[1] instead of an unused spare.
netlist() {
  if [ "$3" = 1 ]; then
    spare1='  SDFHx1_ASAP7_75t_R spare_c000_dff1 (.CLK(clk), .QN(b3), .D(lo), .SE(scan_en), .SI(b2));'
    out1=b3
  else
    spare1='  SDFHx1_ASAP7_75t_R spare_c000_dff1 (.CLK(lo), .D(lo), .SE(lo), .SI(lo));'
    out1=b2
  fi
  cat > "$1" <<EOF
// Scan flush test case, written by tests/scan/bad_inputs.sh
module afbin (clk, pclk, rst_n, presetn, scan_en, test_mode, geo_valid, rast_ready, apb_psel,
    apb_penable, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input scan_en;
  input test_mode;
  input geo_valid;
  input rast_ready;
  input apb_psel;
  input apb_penable;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire lo;
  wire hi;
  wire a0;
  wire a1;
  wire b0;
  wire b1;
  wire b2;
  wire b3;
  TIELOx1_ASAP7_75t_R spare_c000_tielo0 (.L(lo));
  TIEHIx1_ASAP7_75t_R spare_c000_tiehi0 (.H(hi));
  SDFHx1_ASAP7_75t_R u_apb0_reg (.CLK(pclk), .QN(a0), .D(lo), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_R u_apb1_reg (.CLK(pclk), .QN(a1), .D(lo), .SE(scan_en), .SI(a0));
  SDFHx1_ASAP7_75t_R u_core0_reg (.CLK(clk), .QN(b0), .D(hi), .SE(scan_en), .SI(scan_in[1]));
  SDFHx1_ASAP7_75t_R u_core1_reg (.CLK(clk), .QN(b1), .D(hi), .SE(scan_en), .SI(b0));
  SDFHx1_ASAP7_75t_R u_core2_reg (.CLK(clk), .QN(b2), .D(hi), .SE(scan_en), .SI(b1));
  SDFHx1_ASAP7_75t_R spare_c000_dff0 (.CLK(lo), .D(lo), .SE(lo), .SI(lo));
$spare1
$2
  assign scan_out[0] = a1;
  assign scan_out[1] = $out1;
  assign scan_out[15:2] = 14'b0;
endmodule
EOF
}

# Chain report of a case: chains FILE STITCHED_SPARE
chains() {
  {
    printf 'chain scan_in[0] scan_out[0] pclk 2\n  u_apb0_reg\n  u_apb1_reg\n'
    if [ "$2" = 1 ]; then
      printf 'chain scan_in[1] scan_out[1] clk 4\n  u_core0_reg\n  u_core1_reg\n  u_core2_reg\n  spare_c000_dff1\n'
    else
      printf 'chain scan_in[1] scan_out[1] clk 3\n  u_core0_reg\n  u_core1_reg\n  u_core2_reg\n'
    fi
  } > "$1"
}

# Flush a case: expect NAME STATUS PATTERN
# The flush must end with STATUS and print a line that matches PATTERN.
expect() {
  name=$1
  wanted=$2
  pattern=$3
  SCAN_BUILD=$bad/$name THREADS=${THREADS:-4} bash $here/run.sh "$bad/$name.v" "$bad/$name.chains" > "$bad/$name.log" 2>&1
  status=$?
  if [ "$status" -eq "$wanted" ] && grep -q -- "$pattern" "$bad/$name.log"; then
    passed=$((passed + 1))
    echo "scan-bad: $name: exit $status as expected: $(grep -m 1 -- "$pattern" "$bad/$name.log")"
  else
    failed=$((failed + 1))
    echo "scan-bad: $name: MISSED, exit $status where $wanted and a line with '$pattern' were expected, see $bad/$name.log"
    tail -n 5 "$bad/$name.log"
  fi
}

# Two unused spares are left out; the chains flush
netlist "$bad/spares.v" "" 0
chains "$bad/spares.chains" 0
expect spares 0 "scan: PASS: .* 2 unused spare flops left out"

# A flop not named spare_* with CLK and SI on the tie net counts, and is on no chain
netlist "$bad/tied_flop.v" '  SDFHx1_ASAP7_75t_R u_tied_reg (.CLK(lo), .D(lo), .SE(lo), .SI(lo));' 0
chains "$bad/tied_flop.chains" 0
expect tied_flop 1 "FLUSH FAIL: the chains hold 5 flops, the netlist has 6 scan flops"

# A used spare (CLK on clk, SI still tied) counts, and is on no chain
netlist "$bad/loose_spare.v" '' 0
sed -i 's/spare_c000_dff1 (.CLK(lo)/spare_c000_dff1 (.CLK(clk)/' "$bad/loose_spare.v"
grep -q 'spare_c000_dff1 (.CLK(clk)' "$bad/loose_spare.v" || fail "no used spare in $bad/loose_spare.v"
chains "$bad/loose_spare.chains" 0
expect loose_spare 1 "FLUSH FAIL: the chains hold 5 flops, the netlist has 6 scan flops"

# A used spare stitched as the fourth flop of scan_in[1] counts and flushes
netlist "$bad/stitched_spare.v" "" 1
chains "$bad/stitched_spare.chains" 1
expect stitched_spare 0 "FLUSH PASS: 2 chains, 6 flops, 1 unused spare flops left out"

echo "scan-bad: $passed as expected, $failed missed"
[ "$failed" -eq 0 ] || fail "$failed cases did not behave as expected"
echo "scan-bad: PASS: unused spares are left out, a tied clock and an unchained used spare fail"
