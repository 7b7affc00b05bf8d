#!/bin/sh
# Spare report tests on bad inputs
# Usage: tests/spares/bad_inputs.sh LAYOUT.odb
# The report of the real layout must pass. Each changed copy of it, and one changed database,
# must fail on its own rule: a loaded spare output, an untied input, a cluster taken away so
# that cells lie out of reach, a spare inside a macro halo, a cluster short of one cell, a
# channel short of clusters, and an unreadable line.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
layout=${1:?usage: tests/spares/bad_inputs.sh LAYOUT.odb}
build=${SPARE_TEST_BUILD:-build/checks/spare_test}
threads=${THREADS:-4}
mkdir -p "$build"
passed=0
failed=0

fail() {
  echo "spare test: FAIL: $*"
  exit 1
}

read_spares() {
  LAYOUT=$1 REPORT=$2 THREADS=$threads laypnr -threads "$threads" -no_splash -exit flow/checks/spare_read.tcl \
    > "$2.log" 2>&1 || fail "spare_read.tcl failed on $1, see $2.log"
}

# expect NAME STATUS TEXT REPORT: the judge must exit with STATUS and print TEXT
expect() {
  python3 flow/checks/spare_check.py "$4" > "$build/$1.out" 2>&1
  status=$?
  if [ "$status" -eq "$2" ] && grep -q -- "$3" "$build/$1.out"; then
    passed=$((passed + 1))
    echo "spare test: $1: exit $status as expected: $(grep -m 1 -- "$3" "$build/$1.out")"
  else
    failed=$((failed + 1))
    echo "spare test: $1: MISSED, exit $status where $2 and '$3' were expected, see $build/$1.out"
    tail -n 3 "$build/$1.out"
  fi
}

alter() {
  awk "$2" "$build/real.txt" > "$build/$1.txt"
}

[ -f "$layout" ] || fail "no layout $layout"
command -v laypnr > /dev/null || fail "laypnr is not on PATH"

read_spares "$layout" "$build/real.txt"
expect real 0 "spares: pass" "$build/real.txt"

# A spare output that drives a load
alter loaded_output '$1 == "output" && !done && $2 ~ /_inv/ { $4 = "net_x"; $5 = 1; done = 1 } { print }'
expect loaded_output 1 "drives 1 loads" "$build/loaded_output.txt"

# An input on a net that a logic cell drives
alter untied_input '$1 == "input" && !done && $2 ~ /_nand2/ { $5 = "BUFx2_ASAP7_75t_R"; done = 1 } { print }'
expect untied_input 1 "is not tied" "$build/untied_input.txt"

# The cluster nearest the farthest west cell taken away
far=$(sed -n 's/^spares: west: .*(cell at \([0-9.]*\), \([0-9.]*\) um)$/\1 \2/p' "$build/real.out")
[ -n "$far" ] || fail "the real report names no farthest west cell"
cluster=$(awk -v far="$far" 'BEGIN { split(far, p, " ") }
  $1 == "spare" { x = ($4 + $6) / 2 - p[1]; y = ($5 + $7) / 2 - p[2]; d = x * x + y * y;
    if (best == "" || d < best) { best = d; split($2, n, "_"); name = n[2] } }
  END { print name }' "$build/real.txt")
alter out_of_reach "\$1 ~ /^(spare|input|output)\$/ && \$2 ~ /^spare_${cluster}_/ { next } { print }"
expect out_of_reach 1 "west: the cell at" "$build/out_of_reach.txt"

# A spare moved into the halo of the first macro
alter in_halo '$1 == "macro" && !m { mx = $3; my = $4; m = 1 }
  $1 == "spare" && !done && m { w = $6 - $4; h = $7 - $5; $4 = mx - 0.5; $5 = my + 5; $6 = $4 + w; $7 = $5 + h; done = 1 } { print }'
expect in_halo 1 "inside the halo of" "$build/in_halo.txt"

# A cluster short of one NAND2
alter short_mix '$1 ~ /^(spare|input|output)$/ && $2 == "spare_c000_nand20" { next } { print }'
expect short_mix 1 "cluster c000 has 3 nand2" "$build/short_mix.txt"

# A channel that lost its clusters but one
awk '$1 == "channel" && !c { x0 = $2; x1 = $4; c = 1 } END { print x0, x1 }' "$build/real.txt" > "$build/channel.txt"
read x0 x1 < "$build/channel.txt"
awk -v x0="$x0" -v x1="$x1" '$1 == "spare" { x = ($4 + $6) / 2; split($2, n, "_"); if (x > x0 && x < x1) drop[n[2]] = 1 }
  { lines[NR] = $0; split($2, n, "_"); cl[NR] = n[2] }
  END { kept = ""; for (i = 1; i <= NR; i++) { split(lines[i], w, " ");
    if (w[1] ~ /^(spare|input|output)$/ && (cl[i] in drop)) { if (kept == "") kept = cl[i]; if (cl[i] != kept) continue }
    print lines[i] } }' "$build/real.txt" > "$build/thin_channel.txt"
expect thin_channel 1 "FAIL: channel .* 1 clusters" "$build/thin_channel.txt"

# An unreadable line
alter unreadable 'NR == 3 { print "spare spare_c000_inv0 INVx2_ASAP7_75t_R 1.0 2.0" } { print }'
expect unreadable 2 "cannot read" "$build/unreadable.txt"

# A database with one spare used: an inverter's output drives a NAND2's input
cat > "$build/use_spare.tcl" <<TCL
read_db $layout
set block [ord::get_db_block]
set inverter [\$block findInst spare_c000_inv0]
set nand [\$block findInst spare_c000_nand20]
foreach inst [list \$inverter \$nand] { \$inst setDoNotTouch 0 }
foreach net [\$block getNets] { if {[string match spare_c000_* [\$net getName]]} { \$net setDoNotTouch 0 } }
set net [odb::dbNet_create \$block spare_test_net]
[\$inverter findITerm Y] connect \$net
[\$nand findITerm A] disconnect
[\$nand findITerm A] connect \$net
write_db $build/use_spare.odb
TCL
laypnr -threads "$threads" -no_splash -exit "$build/use_spare.tcl" > "$build/use_spare.log" 2>&1 \
  || fail "could not write the changed database, see $build/use_spare.log"
read_spares "$build/use_spare.odb" "$build/use_spare.txt"
expect used_in_database 1 "spare_c000_nand20/A is not tied" "$build/use_spare.txt"
expect loaded_in_database 1 "spare_c000_inv0/Y drives 1 loads" "$build/use_spare.txt"
rm -f "$build/use_spare.odb"

echo "spare test: $passed passed, $failed missed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 10 ]
