#!/bin/bash
# Vt share, sweep, excerpt and target checks on good and bad inputs
set -u
cd "$(dirname "$0")/../.."
work=build/tests/checks
rm -rf $work
mkdir -p $work
passed=0
failed=0

# Run a check and compare its exit code with the expected one
expect() {
  local want=$1 name=$2
  shift 2
  "$@" > $work/$name.log 2>&1
  local got=$?
  if [ $got -eq $want ]; then
    echo "PASS  $name (exit $got)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $got, want $want), log $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Write a small netlist with the given counts of SLVT and RVT inverters
netlist() {
  local file=$1 slvt=$2 rvt=$3
  {
    echo "module top (a, y);"
    echo "  input a;"
    echo "  output y;"
    for i in $(seq 1 $slvt); do echo "  INVx1_ASAP7_75t_SL s$i (.A(a), .Y(y));"; done
    for i in $(seq 1 $rvt); do echo "  INVx1_ASAP7_75t_R r$i (.A(a), .Y(y));"; done
    echo "  FILLER_ASAP7_75t_SL f1 ();"
    echo "  FILLER_ASAP7_75t_SL f2 ();"
    echo "endmodule"
  } > $file
}

# Vt share: a quarter passes, three tenths fail, no cells cannot run
echo "checks: Vt share"
netlist $work/vt_quarter.v 1 3
netlist $work/vt_over.v 3 7
echo "module top; endmodule" > $work/vt_empty.v
expect 0 vt_quarter python3 scripts/check_vt.py $work/vt_quarter.v
expect 1 vt_over python3 scripts/check_vt.py $work/vt_over.v
expect 2 vt_empty python3 scripts/check_vt.py $work/vt_empty.v
expect 2 vt_missing python3 scripts/check_vt.py $work/none.v

# Sweep counts: the workload run's log, and copies with one fault each
echo "checks: sweep counts"
log="${WORKLOAD_LOG:-build/signoff-function/bench/run.test=workload.log}"
if [ -f "$log" ]; then
  expect 0 sweeps_run python3 scripts/check_sweeps.py "$log"
  sed -E '0,/sweep 1024,/s//sweep 1025,/' "$log" > $work/sweeps_long.log
  grep -v '^FIGURE sweep_cycles_1 ' "$log" > $work/sweeps_no_figure.log
  grep -v 'event 0x[0-9a-f]*02:' "$log" > $work/sweeps_two_events.log
  sed -E '0,/12 sweeps/s//13 sweeps/' "$log" > $work/sweeps_over_cap.log
  expect 1 sweeps_long python3 scripts/check_sweeps.py $work/sweeps_long.log
  expect 1 sweeps_no_figure python3 scripts/check_sweeps.py $work/sweeps_no_figure.log
  expect 1 sweeps_two_events python3 scripts/check_sweeps.py $work/sweeps_two_events.log
  expect 1 sweeps_over_cap python3 scripts/check_sweeps.py $work/sweeps_over_cap.log
else
  echo "FAIL  no workload log at $log: run make signoff-function first"
  failed=$((failed + 1))
fi
expect 2 sweeps_missing python3 scripts/check_sweeps.py $work/none.log

# Write a loop report of one corner with a setup path and, unless told, a hold path
loop_report() {
  local file=$1 corner=$2 kinds=$3
  echo "Accumulator loop at $corner, 2 entry data pins, DEF a.def, SPEF a.spef" > $file
  for kind in $kinds; do
    cat >> $file <<PATH
worst $kind slack 10.0 ps
Startpoint: u_accum.read_select[0]
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: u_accum.g_entry[0].value[0]
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: $kind

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                 0.0    0.0    0.0 ^ u_accum.read_select[0]/CLK (SDFHx1_ASAP7_75t_R)
     1    1.0   20.0   50.0   50.0 ^ u_accum.read_select[0]/QN (SDFHx1_ASAP7_75t_R)
                20.0    0.0   50.0 ^ u_accum.g_entry[0].value[0]/D (SDFHx1_ASAP7_75t_R)
                              50.0   data arrival time
                              10.0   slack (MET)
PATH
  done
}

# Excerpts: both corners with both paths pass, a missing hold path or sweep verdict fails
echo "checks: report excerpts"
mkdir -p $work/loop_good $work/loop_bad
loop_report $work/loop_good/SS.rpt SS "max min"
loop_report $work/loop_good/FF.rpt FF "max min"
loop_report $work/loop_bad/SS.rpt SS "max min"
loop_report $work/loop_bad/FF.rpt FF "max"
printf 'PASS  sweep_cycles_1 64\n1 passed, 0 failed\n' > $work/sweeps_good.txt
printf 'PASS  sweep_cycles_1 64\n' > $work/sweeps_cut.txt
expect 0 excerpts_good python3 scripts/excerpt_reports.py test $work/sweeps_good.txt $work/out_good $work/loop_good
expect 1 excerpts_no_hold python3 scripts/excerpt_reports.py test $work/sweeps_good.txt $work/out_bad $work/loop_good $work/loop_bad
expect 1 excerpts_no_verdict python3 scripts/excerpt_reports.py test $work/sweeps_cut.txt $work/out_cut $work/loop_good

# Targets: power and routed margin met pass, each miss fails unless its pending row stands
echo "checks: project targets"
report() {
  local file=$1 power=$2 setup=$3
  printf '{"figures": {"power_mw": %s, "leakage_power_mw": 1.8, "setup_slack_func_SS_ns": %s, "setup_slack_shift_SS_ns": 0.4}}\n' \
    "$power" "$setup" > $file
}
report $work/targets_good.json 112.2 0.049
report $work/targets_power.json 121.9 0.049
report $work/targets_margin.json 112.2 0.015
report $work/targets_edge.json 121.9 0.049
echo '{"figures": {"power_mw": 112.2}}' > $work/targets_cut.json
: > $work/pending_none
echo "power-workload   power above the target" > $work/pending_power
echo "old-power-workload   power above the target" > $work/pending_old
echo "route-margin-1410   margin below the target" > $work/pending_margin_1410
expect 0 targets_good python3 scripts/check_targets.py $work/targets_good.json --pending $work/pending_none
expect 1 targets_power python3 scripts/check_targets.py $work/targets_power.json --pending $work/pending_none
expect 0 targets_power_listed python3 scripts/check_targets.py $work/targets_power.json --pending $work/pending_power
expect 1 targets_stale_row python3 scripts/check_targets.py $work/targets_good.json --pending $work/pending_power
expect 1 targets_margin python3 scripts/check_targets.py $work/targets_margin.json --pending $work/pending_none
expect 1 targets_edge_power python3 scripts/check_targets.py $work/targets_edge.json --pending $work/pending_none
expect 0 targets_prefixed_row python3 scripts/check_targets.py $work/targets_power.json --pending $work/pending_old --rows old-
expect 1 targets_other_row python3 scripts/check_targets.py $work/targets_power.json --pending $work/pending_power --rows old-
expect 0 targets_1410_power_reported python3 scripts/check_targets.py $work/targets_power.json --grade 1410 --pending $work/pending_none
expect 1 targets_1410_margin python3 scripts/check_targets.py $work/targets_margin.json --grade 1410 --pending $work/pending_none
expect 0 targets_1410_margin_listed python3 scripts/check_targets.py $work/targets_margin.json --grade 1410 --pending $work/pending_margin_1410
expect 1 targets_1410_row_not_1500 python3 scripts/check_targets.py $work/targets_margin.json --pending $work/pending_margin_1410
expect 2 targets_cut python3 scripts/check_targets.py $work/targets_cut.json --pending $work/pending_none
expect 2 targets_missing python3 scripts/check_targets.py $work/none.json --pending $work/pending_none

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
