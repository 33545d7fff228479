#!/bin/sh
# Build and run the I/O unit tests in Verilator: run.sh [unit ...]
# Each unit folder holds tb_<unit>.sv and files.f (paths from the repository root).
# RTL_DIR replaces rtl/ in those paths, and BUILD_DIR the build folder.
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/io/unit}
units=${*:-"merger apb cdc out reset"}
status=0
for unit in $units; do
  dir=$root/tests/unit/$unit
  out=$build/$unit
  mkdir -p "$out"
  echo "== $unit: build"
  files=$(sed -e "s#^rtl/#${RTL_DIR:-$root/rtl}/#" -e "s#^\([^/]\)#$root/\1#" "$dir/files.f" | tr '\n' ' ')
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      -I"$root/rtl" --top-module "tb_$unit" -Mdir "$out/obj" $files "$dir/tb_$unit.sv" \
      > "$out/build.log" 2>&1; then
    echo "== $unit: BUILD FAILED (see $out/build.log)"
    status=1
    continue
  fi
  echo "== $unit: run"
  timeout 300 "$out/obj/Vtb_$unit" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$out/run.log"
  if ! grep -q "^TEST PASS" "$out/run.log" || grep -q "TEST FAIL" "$out/run.log"; then
    echo "== $unit: FAILED"
    status=1
  else
    echo "== $unit: passed"
  fi
done
exit $status
