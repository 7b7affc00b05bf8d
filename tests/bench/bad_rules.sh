#!/bin/sh
# Interface-rule steps on bad inputs
# Each rule step of the flush, commit and resets runs must pass as it is and fail when it expects
# an outcome that the interface forbids (+wrong=NAME), or when one field of its vectors changes.
# Run tests/bench/run.sh first, which builds the bench.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench/verilator}
work="$build/bad_rules"
mkdir -p "$work"
[ -x "$build/afbin_tb" ] || { echo "bad rules: FAIL, no bench in $build"; exit 1; }
failed=0

# run CASE ARGS: the log goes to $work/CASE.log
run() {
  log="$work/$1.log"
  shift
  "$build/afbin_tb" "$@" +period_ns=0.909 > "$log" 2>&1
}

# each host run's rule steps pass without a bad input
for host in "flush +stall=10 +seed=23" "commit +stall=10 +seed=21" "resets +stall=20 +seed=24"; do
  name=$(echo "$host" | cut -d' ' -f1)
  run "good_$name" +test=$host +rules_only
  if [ "$(grep -v '^- ' "$work/good_$name.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "bad rules: $name rule steps pass without a bad input"
  else
    echo "bad rules: FAIL, $name rule steps fail without a bad input: $(grep -m 1 'BENCH FAIL' "$work/good_$name.log")"
    failed=1
  fi
done

# expect CASE PATTERN: the case's log must stop on PATTERN, not on anything else
expect() {
  if grep -q "$2" "$work/$1.log" && ! grep -q 'BENCH PASS' "$work/$1.log"; then
    echo "bad rules: $1 fails as it must: $(grep -m 1 'BENCH FAIL' "$work/$1.log" | cut -c 1-160)"
  else
    echo "bad rules: FAIL, $1 did not fail on its check: $(grep -m 1 'BENCH' "$work/$1.log" | cut -c 1-160)"
    failed=1
  fi
}

# the token in front of a primitive accepted in the request's cycle
run flush_eob +test=flush +stall=10 +seed=23 +rules_only +wrong=flush_eob
expect flush_eob 'BENCH FAIL flush: flush and end of batch, .*same cycle as the request'

# a CTRL write with flush and commit that only commits, or only flushes
run flush_commit_flush +test=flush +stall=10 +seed=23 +rules_only +wrong=flush_commit_flush
expect flush_commit_flush 'BENCH FAIL flush: flush and commit in one CTRL write, round 0, no flush point'
run flush_commit_swap +test=flush +stall=10 +seed=23 +rules_only +wrong=flush_commit_swap
expect flush_commit_swap 'BENCH FAIL flush: flush and commit in one CTRL write, round 0: STATUS .* expected index'

# a read that returns a snapshot taken within 3 pclk cycles of its setup cycle
run snapshot +test=commit +stall=10 +seed=21 +rules_only +wrong=snapshot
expect snapshot 'BENCH FAIL commit: BEATS read .* under 3 pclk cycles'

# a flush after a core reset that caught a flush toggle in flight
run reset_flush +test=resets +stall=20 +seed=24 +rules_only +wrong=reset_flush
expect reset_flush 'BENCH FAIL resets: core reset -4 clk cycles from a flush write.s access edge, after 0 flushes: no empty beat'

# a mask-0 end-of-batch primitive accepted before rst_n took effect and binned after it
run reset_accept +test=resets +stall=20 +seed=24 +rules_only +wrong=reset_accept
expect reset_accept 'BENCH FAIL resets: primitive offered for the clk edge [0-9] after rst_n falls: no empty beat'
tail -n 20 "$work/reset_accept.log" | grep -q 'progress: mask-0 primitive accepted at clk edge' \
  || { echo "bad rules: FAIL, reset_accept did not stop after an accepted mask-0 primitive"; failed=1; }

# one record bit changed in the first beat on the second tables of flush_commit.exp
rm -rf "$work/cases"
cp -r tests/cases "$work/cases"
python3 - "$work/cases/flush_commit.exp" <<'EOF' || failed=1
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
seen_end = False
for index, line in enumerate(lines):
    if index == 0 or not line:
        continue
    if seen_end:
        lines[index] = line[:-1] + "%x" % (int(line[-1], 16) ^ 1)
        break
    seen_end = (int(line, 16) >> 269) & 1 == 1
else:
    raise SystemExit("bad rules: FAIL, no beat after the first end of batch in " + path)
open(path, "w").write("\n".join(lines))
EOF
run flush_commit_exp +test=flush +stall=10 +seed=23 +rules_only +vectors="$work/cases"
expect flush_commit_exp 'BENCH FAIL flush: beat [0-9]* mismatch'

if [ "$failed" -eq 0 ]; then
  echo "bad rules: PASS, every bad case failed on its check"
else
  echo "bad rules: FAIL"
fi
exit "$failed"
