#!/bin/sh
# Run the lane unit test in Verilator: vectors from the model, two seeds of random start state.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lane/unit}
SEEDS=${SEEDS:-"1 2"}
mkdir -p "$BUILD"

echo "building the bench"
verilator --binary --timing --assert -j 4 --x-assign unique --x-initial unique \
  -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --top-module tb_lane -Mdir "$BUILD/obj" \
  "$ROOT/rtl/vtx_pkg.sv" "$ROOT/tb/models/ICGx1_ASAP7_75t_R.sv" "$ROOT/rtl/vtx_clock_gate.sv" \
  "$ROOT/rtl/vtx_mul.sv" "$ROOT/rtl/vtx_booth_rows.sv" "$ROOT/rtl/vtx_booth_mul.sv" "$ROOT/rtl/vtx_mul_round.sv" "$ROOT/rtl/vtx_square.sv" "$ROOT/rtl/vtx_delay.sv" "$ROOT/rtl/vtx_recip.sv" "$ROOT/rtl/vtx_lane.sv" \
  "$ROOT/tests/unit/lane/tb_lane.sv" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

for seed in $SEEDS; do
  echo "seed $seed: writing vectors"
  python3 "$ROOT/tests/unit/lane/gen_vectors.py" --seed "$seed" --out "$BUILD/seed$seed" $GEN_ARGS
  echo "seed $seed: simulating"
  "$BUILD/obj/Vtb_lane" +vectors="$BUILD/seed$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
done

echo "lane unit test passed for seeds $SEEDS"
