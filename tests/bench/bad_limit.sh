#!/bin/sh
# Latency limit check on a bad input
# The latency run's corner-bin case measures 30 cycles. Vectors written with a limit of 29 must
# make the bench fail on that limit; run tests/bench/run.sh first, which builds the bench.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench/verilator}
cases="$build/bad_limit"
mkdir -p "$cases"

# write the latency vectors with the limit one cycle short
echo "bad limit: latency vectors with a limit of 29 cycles into $cases"
python3 -c 'import sys; sys.path.insert(0, "model"); import gen_vectors as g; g.LATENCY_LIMIT = 29; g.run_latency().save(sys.argv[1])' "$cases" || exit 1
grep -q '^P 001d$' "$cases/latency.stim" || { echo "bad limit: FAIL, no limit line in the vectors"; exit 1; }

# the run must stop on the limit, not on anything else
"$build/afbin_tb" +test=latency +vectors="$cases" +period_ns=0.909 > "$cases/latency.log" 2>&1
if grep -q 'BENCH FAIL latency: first append [0-9]* cycles after acceptance, over the limit of 29' "$cases/latency.log" \
   && ! grep -q 'BENCH PASS' "$cases/latency.log"; then
  echo "bad limit: PASS, the bench failed on the limit"
else
  echo "bad limit: FAIL, the bench did not fail on the limit: $(grep -m 1 'BENCH' "$cases/latency.log")"
  exit 1
fi
