#!/bin/bash
# Spare-cell checks on the flow's placed design and on a copy with planted faults
set -u
cd "$(dirname "$0")/../.."
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
good=build/flow/7_spares.def
work=build/tests/spares
mkdir -p $work
passed=0
failed=0

if [ ! -f $good ]; then
  echo "spares test: $good is missing; run 'make spares' first"
  echo "0 passed, 1 failed"
  exit 1
fi

# The flow's own spares pass
CHECK_STAGE=placed CHECK_DEF=$good openroad -no_splash -exit scripts/check_floorplan.tcl > $work/good.log 2>&1
if [ $? -eq 0 ] && [ "$(grep -c '^PASS  spares:' $work/good.log)" -eq 8 ]; then
  echo "PASS  the flow's spares pass all eight spare checks"
  passed=$((passed + 1))
else
  echo "FAIL  the flow's spares do not pass, see $work/good.log"
  failed=$((failed + 1))
fi

# Each planted fault must be reported
if ! python3 tests/floorplan/make_bad_spares.py $good $work/bad.def; then
  echo "FAIL  the faults could not be planted"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
CHECK_STAGE=placed CHECK_DEF=$work/bad.def openroad -no_splash -exit scripts/check_floorplan.tcl > $work/bad.log 2>&1
status=$?
if [ $status -eq 1 ]; then
  echo "PASS  the bad spares exit 1"
  passed=$((passed + 1))
else
  echo "FAIL  the bad spares exit $status, want 1"
  failed=$((failed + 1))
fi
for expected in "FAIL  spares: 106 groups of the planned 12 cells" "FAIL  spares: every logic cell within" \
    "FAIL  spares: none in the keep-out" "FAIL  spares: every input of an unused spare" \
    "FAIL  spares: no unused spare flop on a clock"; do
  if grep -q "^$expected" $work/bad.log; then
    echo "PASS  reported: $expected"
    passed=$((passed + 1))
  else
    echo "FAIL  not reported: $expected"
    failed=$((failed + 1))
  fi
done
grep "^FAIL  spares" $work/bad.log | sed 's/^/  check said: /'

# A list of spares taken by an ECO that the layout does not use must be reported
echo spare_c00r00_ff0 > $work/taken.txt
CHECK_STAGE=placed CHECK_DEF=$good CHECK_SPARES_TAKEN=$work/taken.txt openroad -no_splash -exit \
  scripts/check_floorplan.tcl > $work/taken.log 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL  spares: the spares in use are those taken" $work/taken.log \
    && grep -q "^FAIL  spares: the spare flops in chains are the flops taken" $work/taken.log; then
  echo "PASS  a spare listed as taken but unused is reported"
  passed=$((passed + 1))
else
  echo "FAIL  a spare listed as taken but unused is not reported (exit $status), see $work/taken.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
