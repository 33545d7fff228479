#!/bin/bash
# Scan shift simulation of a netlist in Verilator, whole and with one chain cut
# usage: run.sh [NETLIST.v] [CHAIN_REPORT] [WORK_FOLDER]
set -u -o pipefail
cd "$(dirname "$0")/../.."
netlist=${1:-build/checks/netlist/7_place.v}
chains=${2:-build/flow/reports/scan_chains.txt}
work=${3:-build/checks/scan}
cut_chain=${CUT_CHAIN:-3}
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
passed=0
failed=0
stop() {
  echo "scan: FAIL ($*)"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}
[ -f "$netlist" ] || stop "no netlist $netlist"
[ -f "$chains" ] || stop "no chain report $chains"
mkdir -p "$work"

# Write cell models from the kit's regular-Vt Liberty, whose flops update with nonblocking assignments
# The kit's own Verilog models race along the chain in Verilator and take a quarter of an hour to build.
# The clock gate has no function in Liberty, so the project's model stands in for it.
echo "scan: cell models from $lib_dir"
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; write_verilog -noattr $work/cells.v" \
  || stop "no cell models, see $work/cells.log"
grep -q '^module SDFHx1_ASAP7_75t_R' "$work/cells.v" || stop "no scan flop model in $work/cells.v"

# Map every Vt onto the regular-Vt models, which have the same function
echo "scan: netlist $netlist"
# The layout builds the clock gates from ICGx2, which has ICGx1's function, so the gate model serves both.
sed -E -e 's/^( *)ICGx2_ASAP7_75t_(R|L|SL) /\1ICGx1_ASAP7_75t_R /' -e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' \
  "$netlist" > "$work/netlist.v"

# Expected lengths from the stitching report
plusargs=""
for chain in $(seq 0 15); do
  length=$(awk -v chain=$chain '$1 == chain { count++ } END { print count + 0 }' "$chains")
  plusargs="$plusargs +length$chain=$length"
done
echo "scan: expected lengths$plusargs"

# Prepare the cut of one chain, which +cut applies in the same build
python3 tests/scan/cut_chain.py "$work/netlist.v" "$chains" "$work/scan_cut.svh" $cut_chain \
  || stop "could not prepare the cut of chain $cut_chain"

# Build without the DFG passes and with unoptimized C++, which halves the build of a flat netlist
# of this size (13 minutes with the defaults) and leaves the run at a few seconds.
sources="$work/cells.v tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x28.sv $work/netlist.v tests/scan/scan_tb.sv"
stamp=$(cat $sources "$work/scan_cut.svh" | sha256sum | cut -d' ' -f1)
if [ -x "$work/obj/Vscan_tb" ] && [ "$(cat "$work/build.sha" 2>/dev/null)" = "$stamp" ]; then
  echo "scan: build is current"
else
  echo "scan: building in Verilator"
  rm -f "$work/build.sha"
  start=$SECONDS
  verilator --binary --timing -j ${THREADS:-8} -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module scan_tb -Mdir "$work/obj" -I"$work" \
    $sources > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; stop "build failed, see $work/build.log"; }
  echo "$stamp" > "$work/build.sha"
  echo "scan: built in $((SECONDS - start)) s"
fi

# Shift through the netlist as it is
echo "scan: shifting through every chain"
start=$SECONDS
timeout 600 "$work/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} $plusargs | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "scan: ran in $((SECONDS - start)) s with exit $status"
if [ $status -eq 0 ] && grep -q '^scan: PASS' "$work/run.log"; then
  echo "PASS  every chain shifts with its expected length"
  passed=$((passed + 1))
else
  echo "FAIL  a chain is broken or has the wrong length, see $work/run.log"
  failed=$((failed + 1))
fi

# Shift again with one chain cut, which must be found broken while the others pass
echo "scan: shifting with chain $cut_chain cut"
timeout 600 "$work/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} $plusargs +cut > "$work/cut.log" 2>&1
status=$?
grep -E '^scan: (chain|FAIL|PASS)' "$work/cut.log" | grep -vE '^scan: chain +[0-9]+ length' | sed 's/^/  /'
if [ $status -ne 0 ] && grep -qE "^scan: chain +$cut_chain BROKEN" "$work/cut.log" && grep -q '^scan: FAIL 1 of 16 chains' "$work/cut.log"; then
  echo "PASS  the cut chain $cut_chain is reported broken"
  passed=$((passed + 1))
else
  echo "FAIL  the cut chain $cut_chain was not reported alone (exit $status), see $work/cut.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
