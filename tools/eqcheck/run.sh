#!/bin/sh
# Equivalence of a netlist to the RTL
# Usage: tools/eqcheck/run.sh [NETLIST] [RTL_LIST] [NAME]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/afbin/1_synth.v}
rtl_list=${2:-build/afbin/1_synth.f}
name=${3:-$(basename "$netlist" .v)}
stages=${EQ_STAGES:-build/afbin/1_synth_stages}
hints=${EQ_HINTS:-build/afbin/1_synth_hints}
here=tools/eqcheck

fail() {
  echo "eqcheck: FAIL: $*"
  exit 1
}

for input in "$netlist" "$rtl_list"; do
  [ -s "$input" ] || fail "no input $input"
done
for folder in "$stages" "$hints"; do
  [ -d "$folder" ] || fail "no synthesis folder $folder"
done
command -v eqcheck > /dev/null || fail "eqcheck is not on PATH"
command -v gatesyn > /dev/null || fail "gatesyn is not on PATH"

# Working folder
# eqcheck refuses a path through a symbolic link, and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p build/checks/eq
work=$(realpath build/checks/eq)/$name
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
cp -r "$hints" "$work/in/hints"

# Libraries of the slow corner and the macros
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

# Scan stitched or not
# Once scan is stitched, scan_en and test_mode are held at 0 and the scan
# outputs leave both sides, since the RTL ties them low.
scan_flops=$(grep -cE '^\s*SDF[HL]x' "$netlist")
if [ "$scan_flops" -gt 0 ]; then
  job=$here/scan.yaml
  remove="--remove-port scan_out"
  echo "eqcheck: $netlist has $scan_flops scan flops: scan_en and test_mode held at 0, scan_out removed"
else
  job=$here/synth.yaml
  remove=""
  echo "eqcheck: $netlist has no scan flop"
fi
python3 $here/netlist.py "$netlist" "$work/in/net.v" $remove || fail "netlist copy not written"

# Reference from the RTL
echo "eqcheck: reference from $(wc -l < "$rtl_list") RTL files in $rtl_list"
start=$(date +%s)
if ! gatesyn ref --top afbin $(for library in $libraries; do printf -- '--lib %s ' "$library"; done) $remove \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(cat "$rtl_list") > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  fail "no reference, see $work/ref.log"
fi
echo "eqcheck: reference written in $(( $(date +%s) - start )) s, findings: $(wc -l < "$work/in/ref.findings")"

# Job file with the libraries
list=$(for library in $libraries; do printf "'%s', " "$library"; done)
sed "s|@LIBERTY@|[${list%, }]|" "$job" > "$work/job.yaml"

# Prove
echo "eqcheck: proving $netlist in $work"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
tail -n 15 "$work/run.log"
case $status in
  0) verdict="equivalent" ;;
  1) verdict="NOT equivalent" ;;
  2) verdict="no answer" ;;
  3) verdict="candidate refused" ;;
  4) verdict="job, library or golden refused" ;;
  *) verdict="tool could not run" ;;
esac
echo "eqcheck: $netlist: exit $status ($verdict) after $seconds s"
[ $status -eq 0 ] || fail "$netlist is not proven equal to the RTL"
echo "eqcheck: PASS"
