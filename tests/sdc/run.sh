#!/bin/bash
# Hand-off SDC check on the written constraints and on deliberately bad copies
set -u
cd "$(dirname "$0")/../.."
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
views=build/flow/views
netlist=$views/inverurie_vtx.v
work=build/tests/sdc
mkdir -p $work
passed=0
failed=0

for file in $netlist $views/inverurie_vtx_func_1500.sdc $views/inverurie_vtx_func_1410.sdc $views/inverurie_vtx_shift.sdc; do
  if [ ! -f $file ]; then
    echo "SDC test: $file is missing; run 'make views' first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run the check on one SDC and compare its exit status
check() {
  local mode=$1 sdc=$2 want=$3 log=$4
  CHECK_MODE=$mode CHECK_SDC=$sdc CHECK_NETLIST=$netlist openroad -no_splash -exit scripts/check_sdc.tcl > $log 2>&1
  local status=$?
  if [ $status -eq $want ]; then
    echo "PASS  $(basename $sdc) in $mode mode exits $status"
    passed=$((passed + 1))
  else
    echo "FAIL  $(basename $sdc) in $mode mode exits $status, want $want, see $log"
    failed=$((failed + 1))
  fi
}
expect() {
  local log=$1 line=$2
  if grep -q "^$line" $log; then
    echo "PASS  reported: $line"
    passed=$((passed + 1))
  else
    echo "FAIL  not reported: $line"
    failed=$((failed + 1))
  fi
}

# The written constraints must pass in their own mode
echo "SDC test: checking the written constraints"
check func_1500 $views/inverurie_vtx_func_1500.sdc 0 $work/func_1500.log
check func_1410 $views/inverurie_vtx_func_1410.sdc 0 $work/func_1410.log
check shift $views/inverurie_vtx_shift.sdc 0 $work/shift.log

# The shift constraints must fail as functional ones, and each grade as the other
check func_1410 $views/inverurie_vtx_shift.sdc 1 $work/shift_as_func.log
expect $work/shift_as_func.log "FAIL  clk period 709 ps"
expect $work/shift_as_func.log "FAIL  scan_en held at 0"
check func_1500 $views/inverurie_vtx_func_1410.sdc 1 $work/1410_as_1500.log
expect $work/1410_as_1500.log "FAIL  clk period 666 ps"

# A sourced helper, a reference pin and a port that the netlist lacks must each fail
echo "SDC test: planting faults"
# The unknown port stands first, since the reference pin stops the reading where it stands.
{
  echo "source /opt/signoff/sdc.tcl"
  echo "set_input_delay 355.0000 -clock [get_clocks {clk}] -max [get_ports {trk2_tvalid}]"
  sed -e '0,/set_input_delay 355.0000 -clock \[get_clocks {clk}\] -max/s//set_input_delay 355.0000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_seq\/CLK}] -max/' \
    $views/inverurie_vtx_func_1500.sdc
} > $work/bad.sdc
check func_1500 $work/bad.sdc 1 $work/bad.log
expect $work/bad.log "FAIL  no file sourced"
expect $work/bad.log "FAIL  no variable, expression or reference pin"
expect $work/bad.log "FAIL  SDC reads without error"
expect $work/bad.log "FAIL  SDC reads without a warning .*trk2_tvalid"
grep "^FAIL" $work/bad.log | sed 's/^/  check said: /'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
