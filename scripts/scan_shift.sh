#!/bin/bash
# Shift simulation through every scan chain of a database, in Verilator with kit cell models
#
#   scripts/scan_shift.sh DATABASE
set -u
cd "$(dirname "$0")/.."
out=build/checks/scan_shift

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

database=${1:-}
[ -n "$database" ] || fail "no database given"
[ -f "$database" ] || fail "no database $database"
for tool in verilator yosys openroad make; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
rm -rf $out
mkdir -p $out

# Chains and netlist from a copy of the database, which the flow may rewrite meanwhile
cp $database $out/design.odb || fail "could not copy $database"
SCAN_ODB=$out/design.odb SCAN_OUT=$out openroad -exit -no_init -no_splash scripts/scan_shift.tcl > $out/chains.log 2>&1
grep '^SCAN_SHIFT FAIL' $out/chains.log && exit 1
[ -s $out/chains.txt ] && [ -s $out/netlist.v ] || fail "no chain table or netlist, see $out/chains.log"
[ $(wc -l < $out/chains.txt) -eq 16 ] || fail "$(wc -l < $out/chains.txt) chains in the table, expected 16"

# Build and shift
scripts/gate_models.sh $out/netlist.v $out/models > $out/models.log 2>&1 || fail "cell models: $(tail -1 $out/models.log)"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module scan_shift_tb -Mdir $out/obj -o shift $(cat $out/models/models.f) $out/netlist.v scripts/scan_shift_tb.sv \
  > $out/build.log 2>&1 || fail "Verilator build failed, see $out/build.log"
timeout 1800 $out/obj/shift +chains=$out/chains.txt > $out/shift.log 2>&1 || fail "the shift run failed, see $out/shift.log"

grep '^SCAN_SHIFT chain' $out/shift.log | awk '$9 != 0'
result=$(awk '$1 == "SCAN_SHIFT" && $2 == "failed" {print $3, $5}' $out/shift.log)
read failed cycles <<< "$result"
[[ "${failed:-}" =~ ^[0-9]+$ ]] || fail "no result line in $out/shift.log"
[ $(grep -c '^SCAN_SHIFT chain' $out/shift.log) -eq 16 ] || fail "not every chain was reported, see $out/shift.log"
lengths=$(awk '{printf "%s%s", sep, $2; sep = " "}' $out/chains.txt)
flops=$(awk '{total += $2} END {print total}' $out/chains.txt)
[ "$failed" -eq 0 ] || fail "$failed of 16 chains did not shift their pattern through (lengths $lengths)"
latches=$(sed -n 's/^SCAN_SHIFT chains .*, \([0-9]*\) lockup latches$/\1/p' $out/chains.log)
echo "SCAN_SHIFT PASS: 16 chains, $flops flops and ${latches:-no} lockup latches, each pattern out after exactly its length in $cycles shift cycles at 100 MHz (lengths $lengths) on the netlist of $database"
