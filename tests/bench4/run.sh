#!/bin/bash
# Testbench runs in the four-state simulator, on the RTL and on an RTL with a mask removed
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
work=build/checks/bench4
mkdir -p $work
passed=0
failed=0

# List the RTL and the testbench from design.json, with the RTL's folder given
file_list() {
  python3 - "$root" "$1" <<'PY'
import json, sys
root, rtl_dir = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/design.json"))
for name in design["files"]:
    print(name.replace("rtl/", f"{rtl_dir}/", 1) if name.startswith("rtl/") else f"{root}/{name}")
for name in design["bench"]["files"]:
    print(f"{root}/{name}")
PY
}
runs() {
  python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]'
}

# Run every testbench run of one file list; each must end with BENCH PASS
run_all() {
  local name=$1 list=$2
  local misses=0 index=0
  while read -r args; do
    index=$((index + 1))
    local log=$work/$name.$index.log
    sh tools/sim4.sh $list vtx_tb 1 --timescale 1ns/1ps --cache $work/cache $args > $log 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' $log; then
      echo "  pass  $args"
    else
      echo "  miss  $args (exit $status, log $log)"
      misses=$((misses + 1))
    fi
  done < <(runs)
  return $misses
}

# Run the RTL as it stands
echo "bench4: RTL"
file_list $root/rtl > $work/rtl.f
if run_all rtl $work/rtl.f; then
  echo "PASS  RTL: every testbench run passes with unknown start values"
  passed=$((passed + 1))
else
  echo "FAIL  RTL: a testbench run fails with unknown start values"
  failed=$((failed + 1))
fi

# Let an unwritten bank word's position into a lane, which must stall the runs
echo "bench4: RTL without the position mask"
mkdir -p $work/unmasked
cp rtl/*.sv $work/unmasked/
sed -i 's/\.track_z *(lane_keep\[j\] ? track\[11:0\] : 12.d0)/.track_z        (track[11:0])/' $work/unmasked/inverurie_vtx.sv
if cmp -s rtl/inverurie_vtx.sv $work/unmasked/inverurie_vtx.sv; then
  echo "FAIL  the position mask could not be removed"
  failed=$((failed + 1))
else
  file_list $root/$work/unmasked > $work/unmasked.f
  if sh tools/sim4.sh $work/unmasked.f vtx_tb 1 --timescale 1ns/1ps --cache $work/cache +test=workload \
      > $work/unmasked.log 2>&1 && grep -q '^BENCH PASS' $work/unmasked.log; then
    echo "FAIL  RTL without the position mask: the workload run passed"
    failed=$((failed + 1))
  else
    echo "PASS  RTL without the position mask: the workload run fails"
    passed=$((passed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
