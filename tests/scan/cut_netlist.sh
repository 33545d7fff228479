#!/bin/bash
# Scan shift simulation of a netlist copy with one chain cut, which must fail
# usage: cut_netlist.sh [NETLIST.v] [CHAIN_REPORT]
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/checks/netlist/7_place.v}
chains=${2:-build/flow/reports/scan_chains.txt}
work=build/checks/scan_cut
chain=${CUT_CHAIN:-3}
mkdir -p $work

echo "scan cut test: cutting chain $chain of $netlist"
if ! python3 tests/scan/cut_chain.py "$netlist" "$chains" $work/cut.v $chain; then
  echo "FAIL  the cut could not be made"
  echo "0 passed, 1 failed"
  exit 1
fi
bash tests/scan/run.sh $work/cut.v "$chains" $work | grep -v ' bits matched, ' | tee $work/test.log
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] && grep -q '^FAIL  a chain is broken' $work/test.log \
    && grep -qE "^scan: chain +$chain BROKEN" $work/run.log && grep -q '^scan: FAIL 1 of 16 chains' $work/run.log; then
  echo "PASS  the netlist with chain $chain cut fails the scan check on that chain alone"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL  the netlist with chain $chain cut was not failed on that chain alone (exit $status)"
echo "0 passed, 1 failed"
exit 1
