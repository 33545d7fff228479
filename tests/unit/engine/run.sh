#!/bin/sh
# Build and run the engine unit tests: run.sh [test ...]
# Each test has tb_<test>.sv and <test>.f (paths from the repository root). A test with a
# generator gen_<test>.py gets its vectors written into its build folder first.
# engine3 is the engine test at three lanes, engine4 the engine test in the four-state simulator.
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/engine
build=$root/build/engine/unit
tests=${*:-"accum proto seq engine engine3 engine4"}
passed=0
failed=0
for run in $tests; do
  case $run in
    engine3) test=engine; params="-GLANES=3" ;;
    engine4) test=engine; params="" ;;
    *) test=$run; params="" ;;
  esac
  out=$build/$run
  mkdir -p "$out"

  # Write the vectors
  if [ -f "$here/gen_$test.py" ]; then
    echo "== $run: vectors"
    if ! python3 "$here/gen_$test.py" --out "$out" --seed "${SEED:-1}"; then
      echo "== $run: GENERATOR FAILED"
      failed=$((failed + 1))
      continue
    fi
  fi
  sed "s#^#$root/#" "$here/$test.f" > "$out/files.f"
  echo "$here/tb_$test.sv" >> "$out/files.f"

  # Run in four states, or build and run in Verilator
  if [ "$run" = engine4 ]; then
    echo "== $run: four-state run"
    (cd "$out" && timeout 1200 "$root/tools/sim4.sh" "$out/files.f" "tb_$test" "${SEED:-1}") > "$out/run.log" 2>&1
  else
    echo "== $run: build"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        $params -I"$root/rtl" --top-module "tb_$test" -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1; then
      echo "== $run: BUILD FAILED (see $out/build.log)"
      failed=$((failed + 1))
      continue
    fi
    echo "== $run: run"
    (cd "$out" && timeout 600 "$out/obj/Vtb_$test" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} $PLUSARGS) \
      > "$out/run.log" 2>&1
  fi

  # Judge by the closing line of the testbench
  grep -v -e "^ERROR" -e "^- " "$out/run.log" | tail -20
  grep "^ERROR" "$out/run.log" | head -20
  if grep -q "^TEST PASS" "$out/run.log" && ! grep -q "^TEST FAIL" "$out/run.log"; then
    passed=$((passed + 1))
  else
    echo "== $run: FAILED (see $out/run.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
