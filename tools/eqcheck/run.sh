#!/bin/sh
# Equivalence of a netlist to the RTL
# Usage: tools/eqcheck/run.sh NETLIST RTL_LIST NAME
# Exit: eqcheck's own code (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or
# not run), or 10 when the inputs or the reference are missing.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/afbin/1_synth.v}
rtl_list=${2:-build/afbin/1_synth.f}
name=${3:-$(basename "$netlist" .v)}
hints=${EQ_HINTS:-build/afbin/1_synth_hints}
work_root=${EQ_WORK:-build/eq}
threads=${EQ_THREADS:-3}
wall=${EQ_WALL:-3600}
here=tools/eqcheck

fail() {
  echo "eqcheck: FAIL: $*"
  exit 10
}

for input in "$netlist" "$rtl_list" "$hints/hints.lec"; do
  [ -s "$input" ] || fail "no input $input"
done
command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"
command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"

# Make the working folder
# eqcheck refuses a path through a symbolic link, and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work_root"
work=$(realpath "$work_root")/$name
rm -rf "$work"
mkdir -p "$work/in"

# Copy the hints of synthesis
# The folder of write_hints holds the stages too. A second folder with the
# same stages names the middle netlists twice, and eqcheck then drops the ladder.
cp -RL "$hints" "$work/in/hints"

# Collect the slow corner and the macros
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libraries="$libraries $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | tail -n 1)"
  done
  libraries="$libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
for macro in fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do
  libraries="$libraries $lib_dir/$macro.lib"
done
for library in $libraries; do
  [ -f "$library" ] || fail "no library $library"
done

# Pick the job by scan flops
# Once scan is stitched, scan_en is held at 0 and scan_out leaves both sides,
# since the RTL ties it low. test_mode stays free: it selects the reset pins in
# the RTL and in the netlist alike.
scan_flops=$(grep -cE '^\s*SDF[HL]x' "$netlist")
if [ "$scan_flops" -gt 0 ]; then
  job=$here/scan.yaml
  remove="--remove-port scan_out"
  echo "eqcheck: $netlist has $scan_flops scan flops: scan_en held at 0, scan_out removed"
else
  job=$here/synth.yaml
  remove=""
  echo "eqcheck: $netlist has no scan flop"
fi
python3 $here/netlist.py "$netlist" "$work/in/net.v" $remove || fail "netlist copy not written"

# Name RTL files changed since synthesis
# The stamp of synthesis beside the RTL list holds the sums that it read. A
# netlist of older RTL ends as exit 1 or 2 after the whole budget, so say why first.
stamp=$(dirname "$rtl_list")/1_synth.sum
if [ -s "$stamp" ]; then
  for file in $(cat "$rtl_list"); do
    sum=$(sha256sum "$file" | cut -d' ' -f1)
    grep -q "^$sum " "$stamp" || echo "eqcheck: warning: $file differs from the RTL that synthesis read ($stamp)"
  done
fi

# Write the reference from the RTL
echo "eqcheck: reference from $(wc -l < "$rtl_list") RTL files in $rtl_list"
start=$(date +%s)
if ! gatesyn ref --top afbin $(for library in $libraries; do printf -- '--lib %s ' "$library"; done) $remove \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(cat "$rtl_list") > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  fail "no reference, see $work/ref.log"
fi
echo "eqcheck: reference written in $(( $(date +%s) - start )) s"

# Show the findings of the reference
# Under golden_x: free the netlist has to agree whatever an x of the RTL holds.
grep -vE '^(module|file|wire|memory) ' "$work/in/ref.findings" | sed 's/^/eqcheck: finding: /'

# Fill in the job
list=$(for library in $libraries; do printf "'%s', " "$library"; done)
sed -e "s|@LIBERTY@|[${list%, }]|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" "$job" > "$work/job.yaml"

# Prove
echo "eqcheck: proving $netlist in $work, $threads threads, $wall s at most"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -v 'the search is at work' "$work/run.log" | tail -n 12
case $status in
  0) verdict="equivalent" ;;
  1) verdict="NOT equivalent" ;;
  2) verdict="no answer" ;;
  3) verdict="candidate refused" ;;
  4) verdict="job, library or golden refused" ;;
  *) verdict="tool could not run" ;;
esac
echo "eqcheck: $netlist: exit $status ($verdict) after $seconds s"
echo "$status $seconds $verdict" > "$work/status"

# Trust exit 0 only with the report's own verdict beside it
report_verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$work/report.json" 2>/dev/null)
if [ $status -eq 0 ] && [ "$report_verdict" != "EQUIVALENT" ]; then
  echo "eqcheck: FAIL: exit 0 without EQUIVALENT in $work/report.json"
  exit 5
fi
[ $status -eq 0 ] || { echo "eqcheck: FAIL: $netlist is not proven equal to the RTL"; exit $status; }
echo "eqcheck: PASS"
