#!/bin/sh
# Equivalence check on a netlist with one gate changed
# Usage: tools/eqcheck/bad_input.sh [NETLIST] [RTL_LIST]
# Passes only when eqcheck finds the copy NOT equivalent (exit 1). A pass of the copy, no
# answer or a refusal fails this test.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/afbin/1_synth.v}
rtl_list=${2:-build/afbin/1_synth.f}
work_root=${EQ_WORK:-build/eq}
here=tools/eqcheck
reads=${EQ_BAD_READS:-apb_psel}

# Change one gate
# The first AND or OR cell that reads the net (apb_psel unless EQ_BAD_READS names
# another) becomes an OR or an AND.
mkdir -p "$work_root/bad_input_net"
bad=$work_root/bad_input_net/$(basename "$netlist")
python3 $here/mutate.py "$netlist" "$bad" --reads "$reads" || { echo "bad_input: FAIL: no copy"; exit 1; }
changed=$(diff "$netlist" "$bad" | grep -c '^>')
[ "$changed" -eq 1 ] || { echo "bad_input: FAIL: $changed lines changed, not 1"; exit 1; }

# Run the check on the copy
sh $here/run.sh "$bad" "$rtl_list" bad_input
status=$?
work=$(realpath "$work_root")/bad_input
if [ $status -ne 1 ]; then
  echo "bad_input: FAIL: the check gave exit $status on a netlist with one gate changed, not 1"
  exit 1
fi

# Name what differs
python3 - "$work/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
print("bad_input:", report["why"])
for difference in report["comparison"]["differences"][:8]:
    print(f"bad_input: differs at {difference['golden']} in frame {difference['frames']}")
EOF
echo "bad_input: PASS: the check finds the changed gate"
