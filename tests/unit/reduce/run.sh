#!/bin/sh
# Run the reduction tree unit test in Verilator.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lane/reduce}
mkdir -p "$BUILD"
echo "building the bench"
verilator --binary --timing --assert -j 4 --top-module tb_reduce -Mdir "$BUILD/obj" \
  "$ROOT/tb/models/ICGx1_ASAP7_75t_R.sv" "$ROOT/rtl/vtx_clock_gate.sv" "$ROOT/rtl/vtx_reduce.sv" \
  "$ROOT/tests/unit/reduce/tb_reduce.sv" > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; exit 1; }
echo "simulating"
"$BUILD/obj/Vtb_reduce" +verilator+rand+reset+2
