#!/bin/bash
# Floorplan check on the block's abstract and on a deliberately bad copy
set -u
cd "$(dirname "$0")/../.."
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
good=build/flow/views/inverurie_vtx.lef
work=build/tests/floorplan
mkdir -p $work
passed=0
failed=0

if [ ! -f $good ]; then
  echo "abstract test: $good is missing; run 'make views' first"
  echo "0 passed, 1 failed"
  exit 1
fi

# The written abstract must pass
echo "abstract test: checking $good"
CHECK_STAGE=lef CHECK_LEF=$good openroad -no_splash -exit scripts/check_floorplan.tcl > $work/good_lef.log 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "PASS  the abstract passes"
  passed=$((passed + 1))
else
  echo "FAIL  the abstract fails (exit $status), see $work/good_lef.log"
  failed=$((failed + 1))
fi

# An M3 obstruction and a full M9 obstruction in the keep-out, and a track pin on the south edge, must each fail
echo "abstract test: planting faults"
if ! python3 tests/floorplan/make_bad_lef.py $good $work/bad.lef; then
  echo "FAIL  the faults could not be planted"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
CHECK_STAGE=lef CHECK_LEF=$work/bad.lef openroad -no_splash -exit scripts/check_floorplan.tcl > $work/bad_lef.log 2>&1
status=$?
if [ $status -eq 1 ]; then
  echo "PASS  the bad abstract exits 1"
  passed=$((passed + 1))
else
  echo "FAIL  the bad abstract exits $status, want 1"
  failed=$((failed + 1))
fi
for expected in "FAIL  keep-out free of obstructions on M3" "FAIL  keep-out obstructed on M9 only by the supply pins" \
  "FAIL  track pins west"; do
  if grep -q "^$expected" $work/bad_lef.log; then
    echo "PASS  reported: $expected"
    passed=$((passed + 1))
  else
    echo "FAIL  not reported: $expected"
    failed=$((failed + 1))
  fi
done
grep "^FAIL" $work/bad_lef.log | sed 's/^/  check said: /'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
