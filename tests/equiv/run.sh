#!/bin/bash
# Equivalence check on a netlist with one gate changed
set -u
cd "$(dirname "$0")/../.."
good=${1:-build/checks/netlist/7_place.v}
work=build/checks/equiv_bad
mkdir -p $work
passed=0
failed=0

if [ ! -f "$good" ]; then
  echo "equivalence test: $good is missing; run 'make check-netlist' first"
  echo "0 passed, 1 failed"
  exit 1
fi

# Reuse the stages of the flow's own check, whose RTL is the same
if [ -d build/checks/equiv/in/stages ] && [ ! -e $work/in/stages ]; then
  mkdir -p $work/in
  cp -r build/checks/equiv/in/stages build/checks/equiv/in/stages.sha $work/in/
fi

echo "equivalence test: planting a fault in $good"
if ! python3 tests/equiv/make_bad_netlist.py "$good" $work/bad.v; then
  echo "FAIL  the fault could not be planted"
  echo "0 passed, 1 failed"
  exit 1
fi
bash tools/equivalence.sh $work/bad.v $work | tee $work/run.log
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] && grep -q 'exit 1 after' $work/run.log && grep -q 'FAIL (not equivalent)' $work/run.log; then
  echo "PASS  the changed netlist is found not equivalent"
  passed=$((passed + 1))
else
  echo "FAIL  the changed netlist was not found not equivalent (exit $status)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
