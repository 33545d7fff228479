#!/bin/bash
# Four-state reset check of the RTL and the synthesized netlist, and of an RTL with a reset removed
# The environment gives RTL (the sources in order) as the Makefile sets it.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
netlist=${1:-build/flow/synth/synth.v}
work=build/checks/xprop
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $work
passed=0
failed=0
if [ -z "${RTL:-}" ]; then
  echo "xprop: no RTL sources given"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one file list and judge it by the exit code and the testbench's last word
run() {
  local name=$1 runner=$2 list=$3
  shift 3
  local start=$SECONDS
  echo "xprop: $name"
  sh $runner $list xprop_tb ${SEED:-1} "$@" > $work/$name.log 2>&1
  local status=$?
  grep -E '^xprop: ' $work/$name.log | grep -v ' is [xz01]* at ' | sed 's/^/  /'
  grep -E ' is [xz]+ at ' $work/$name.log | awk '{ print $2 }' | sort | uniq -c | \
    awk '{ printf "  unknown %s in %d samples\n", $2, $1 }'
  echo "xprop: $name ran in $((SECONDS - start)) s with exit $status, log $work/$name.log"
  return $status
}
files() {
  for file in "$@"; do
    echo "$root/$file"
  done
}

# RTL, with the project's models of the bank and the clock gate
files $RTL tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x28.sv tests/xprop/xprop_tb.sv > $work/rtl.f
if run rtl tools/sim4.sh $work/rtl.f && grep -q '^xprop: PASS' $work/rtl.log; then
  echo "PASS  RTL: no control output is unknown after both resets"
  passed=$((passed + 1))
else
  echo "FAIL  RTL: a control output is unknown after both resets"
  failed=$((failed + 1))
fi

# Synthesized netlist with the kit's cell models, every Vt on the regular-Vt model and the project's clock gate
if [ -f "$netlist" ]; then
  awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
    $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v > $work/seq_cells.v
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > $work/netlist.v
  { ls $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
      $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v
    files $work/seq_cells.v tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x28.sv $work/netlist.v \
      tests/xprop/xprop_tb.sv; } > $work/netlist.f
  if run netlist tools/sim4_gates.sh $work/netlist.f && grep -q '^xprop: PASS' $work/netlist.log; then
    echo "PASS  netlist: no control output is unknown after both resets"
    passed=$((passed + 1))
  else
    echo "FAIL  netlist: a control output is unknown after both resets"
    failed=$((failed + 1))
  fi
else
  echo "FAIL  no netlist $netlist"
  failed=$((failed + 1))
fi

# Netlist again with presetn asserted 20 ns after rst_n
if [ -f "$netlist" ]; then
  if run netlist_late tools/sim4_gates.sh $work/netlist.f +lag_ns=20 && grep -q '^xprop: PASS' $work/netlist_late.log; then
    echo "PASS  netlist late APB reset: no control output is unknown with presetn 20 ns after rst_n"
    passed=$((passed + 1))
  else
    echo "FAIL  netlist late APB reset: a control output is unknown with presetn 20 ns after rst_n"
    failed=$((failed + 1))
  fi
fi

# Remove the reset of the result link's framing flops, which must then be reported
sed '/if (!rst_n) begin/,/end else/ { /out_beat\[65:64\] <= 2.b00;/d }' rtl/vtx_out.sv > $work/vtx_out_unreset.sv
if [ $(diff rtl/vtx_out.sv $work/vtx_out_unreset.sv | grep -c '^<') -ne 1 ]; then
  echo "FAIL  the reset of the framing flops could not be removed"
  failed=$((failed + 1))
else
  files $(echo $RTL | sed "s#rtl/vtx_out.sv#$work/vtx_out_unreset.sv#") tb/models/ICGx1_ASAP7_75t_R.sv \
    tb/models/fakeram7_64x28.sv tests/xprop/xprop_tb.sv > $work/unreset.f
  run unreset tools/sim4.sh $work/unreset.f
  status=$?
  if [ $status -ne 0 ] && grep -q '^xprop: FAIL' $work/unreset.log && grep -q 'res_tlast is x' $work/unreset.log; then
    echo "PASS  RTL without the framing reset: unknown res_tlast is reported"
    passed=$((passed + 1))
  else
    echo "FAIL  RTL without the framing reset: unknown res_tlast was not reported (exit $status)"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
