#!/bin/bash
# Clock skew report on the routed layout and on a missing SPEF
set -u
cd "$(dirname "$0")/../.."
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
def=${SKEW_TEST_DEF:-build/flow/final.def}
spef=${SKEW_TEST_SPEF:-build/signoff/vtx_1500/parasitics/SS.spef}
sdc=${SKEW_TEST_SDC:-constraints/vtx.sdc}
work=${SKEW_TEST_WORK:-build/tests/skew}
mkdir -p $work
passed=0
failed=0

# Run the report and compare its exit code and verdict with the expected ones
expect() {
  local want=$1 verdict=$2 name=$3
  shift 3
  echo "skew test: $name"
  env "$@" SKEW_OUT=$work/$name.txt openroad -no_splash -exit scripts/report_skew.tcl > $work/$name.log 2>&1
  local got=$?
  local last
  last=$(grep -E '^(PASS|FAIL)  ' $work/$name.log | tail -1)
  if [ $got -eq $want ] && [[ "$last" == "$verdict"* ]]; then
    echo "PASS  $name (exit $got): $last"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $got, want $want and '$verdict'), log $work/$name.log"
    failed=$((failed + 1))
  fi
}

# Check that the routed layout and its parasitics are there
for file in $def $spef $sdc; do
  if [ ! -f $file ]; then
    echo "FAIL  $file is missing; build and sign off the layout first"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# A limit of 5 ps, which no tree of this size meets, must fail on the routed layout
expect 1 "FAIL  skew" routed_over_limit SKEW_DEF=$def SKEW_SPEF=$spef SKEW_SDC=$sdc SKEW_CORNER=SS SKEW_LIMIT_PS=5

# A missing SPEF stops the report before any figure
expect 1 "FAIL  missing" missing_spef SKEW_DEF=$def SKEW_SPEF=$work/none.spef SKEW_SDC=$sdc SKEW_CORNER=SS SKEW_LIMIT_PS=45

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
