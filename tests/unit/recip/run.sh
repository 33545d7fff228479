#!/bin/sh
# Run the reciprocal unit test in Verilator: every normalized mantissa.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lane/recip}
mkdir -p "$BUILD"
echo "writing vectors"
python3 "$ROOT/tests/unit/recip/gen_vectors.py" --out "$BUILD"
echo "building the bench"
verilator --binary --timing --assert -j 4 --top-module tb_recip -Mdir "$BUILD/obj" \
  "$ROOT/rtl/vtx_recip.sv" "$ROOT/tests/unit/recip/tb_recip.sv" > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; exit 1; }
echo "simulating"
"$BUILD/obj/Vtb_recip" +vectors="$BUILD" +verilator+rand+reset+2
