#!/bin/bash
# Equivalence of a netlist with the RTL
# usage: equivalence.sh NETLIST.v WORK_FOLDER
# The environment gives RTL (the sources in order), SDC, LANES and PLATFORM_DIR, as the Makefile sets them.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"

if [ $# -ne 2 ]; then
  echo "equivalence: usage: equivalence.sh NETLIST.v WORK_FOLDER"
  exit 2
fi
netlist=$(realpath "$1")
threads=${THREADS:-8}
lanes=${LANES:-6}
sdc=${SDC:-constraints/vtx.sdc}
lib_dir=$PLATFORM_DIR/lib/NLDM
fail() {
  echo "equivalence: FAIL ($*)"
  exit 1
}
[ -n "${RTL:-}" ] || fail "no RTL sources given"
[ -f "$netlist" ] || fail "no netlist $1"

# eqcheck refuses paths through a link and inputs in its own folder: work in the real folder, inputs below it
mkdir -p "$2/in"
work=$(cd "$2" && pwd -P)
inputs=$work/in

# Synthesize again with the inner stages, which guide the search
stamp=$( { sha256sum $RTL tools/synth.tcl "$sdc"; echo "LANES=$lanes"; } | sha256sum | cut -d' ' -f1)
if [ -f "$inputs/stages/hints.lec" ] && [ "$(cat "$inputs/stages.sha" 2>/dev/null)" = "$stamp" ]; then
  echo "equivalence: stages are current"
else
  echo "equivalence: synthesis with stages"
  rm -rf "$inputs/stages" "$inputs/synth" "$inputs/stages.sha"
  start=$SECONDS
  SYNTH_TOP=inverurie_vtx SYNTH_RTL="$RTL" SYNTH_SDC=$sdc SYNTH_OUT=$inputs/synth/ SYNTH_LANES=$lanes \
    SIGNOFF_MODE=func SYNTH_THREADS=$threads SYNTH_STAGES=$inputs/stages \
    gatesyn tools/synth.tcl > "$work/synth.log" 2>&1 || fail "synthesis failed, see $work/synth.log"
  [ -f "$inputs/stages/hints.lec" ] || fail "synthesis wrote no stages"
  echo "$stamp" > "$inputs/stages.sha"
  echo "equivalence: stages written in $((SECONDS - start)) s"
fi

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference from the RTL"
gatesyn ref --top inverurie_vtx --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$lib_dir/fakeram7_64x28.lib" --remove-port scan_out --findings "$inputs/ref.findings" \
  -o "$inputs/ref.v" $RTL > "$work/ref.log" 2>&1 || fail "reference failed, see $work/ref.log"

# Take the scan outputs off a copy of the netlist
echo "equivalence: candidate $1 without scan outputs"
python3 scripts/remove_ports.py "$netlist" "$inputs/candidate.v" scan_out || fail "could not remove the scan outputs"

# Write the job
libraries=""
for vt in LVT RVT SLVT; do
  for file in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries="$libraries'$lib_dir/asap7sc7p5t_$file', "
  done
done
libraries="$libraries'$lib_dir/fakeram7_64x28.lib'"
cat > "$inputs/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/candidate.v', 'in/ref.v.boxes']
verilog_design1_top: inverurie_vtx
verilog_design2_top: inverurie_vtx
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQUIV_BUDGET_S:-600}
report_json: in/report.json
log_file: in/eqcheck_full.log
JOB

# Prove; only exit 0 passes
echo "equivalence: proving, budget ${EQUIV_BUDGET_S:-600} s"
start=$SECONDS
(cd "$work" && timeout $(( ${EQUIV_BUDGET_S:-600} + 120 )) eqcheck --config in/job.yaml) > "$work/eqcheck.log" 2>&1
status=$?
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.log" | tail -1 | cut -c1-600)
echo "equivalence: ${verdict:-no verdict}"
echo "equivalence: eqcheck exit $status after $((SECONDS - start)) s, log $work/eqcheck.log"
if [ $status -ne 0 ]; then
  grep -iE 'differ|mismatch|output .* (is|are) not' "$work/eqcheck.log" | grep -v 'size of diff' | head -5 | cut -c1-300
  case $status in
    1) fail "not equivalent" ;;
    2) fail "no answer within the budget" ;;
    3) fail "candidate refused" ;;
    4) fail "job, library or reference refused" ;;
    *) fail "eqcheck could not run (exit $status)" ;;
  esac
fi
echo "equivalence: PASS $1 equals the RTL"
