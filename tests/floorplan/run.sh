#!/bin/bash
# Floorplan check on a good and a deliberately bad floorplan
set -u
cd "$(dirname "$0")/../.."
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
good=build/flow/4_scan_swap.def
work=build/tests/floorplan
mkdir -p $work
passed=0
failed=0

if [ ! -f $good ]; then
  echo "floorplan test: $good is missing; run 'make scan_swap' first"
  echo "0 passed, 1 failed"
  exit 1
fi

# The flow's own floorplan must pass
echo "floorplan test: checking $good"
CHECK_STAGE=floorplan CHECK_DEF=$good openroad -no_splash -exit scripts/check_floorplan.tcl > $work/good.log 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "PASS  the flow's floorplan passes"
  passed=$((passed + 1))
else
  echo "FAIL  the flow's floorplan fails (exit $status), see $work/good.log"
  failed=$((failed + 1))
fi

# A wider die, a bank turned outward, a tap in the keep-out and a track pin on the south edge must
# each fail
echo "floorplan test: planting faults"
if ! python3 tests/floorplan/make_bad_def.py $good $work/bad.def; then
  echo "FAIL  the faults could not be planted"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
CHECK_STAGE=floorplan CHECK_DEF=$work/bad.def openroad -no_splash -exit scripts/check_floorplan.tcl > $work/bad.log 2>&1
status=$?
if [ $status -eq 1 ]; then
  echo "PASS  the bad floorplan exits 1"
  passed=$((passed + 1))
else
  echo "FAIL  the bad floorplan exits $status, want 1"
  failed=$((failed + 1))
fi
for expected in "FAIL  die is the frozen outline" "FAIL  keep-out holds no cell" "FAIL  bank 0 of lane 0" "FAIL  track pins west"; do
  if grep -q "^$expected" $work/bad.log; then
    echo "PASS  reported: $expected"
    passed=$((passed + 1))
  else
    echo "FAIL  not reported: $expected"
    failed=$((failed + 1))
  fi
done
grep "^FAIL" $work/bad.log | sed 's/^/  check said: /'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
