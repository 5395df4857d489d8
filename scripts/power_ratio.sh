#!/bin/bash
# Idle and partial-load power ratios from gate-level activity of the testbench's own runs
#
#   scripts/power_ratio.sh DATABASE [NETLIST [SPEF]]
#
# Without NETLIST the database's netlist is written out and simulated. Without
# SPEF the wires are estimated from placement. POWER_RATIO_OUT moves the work folder.
set -u
cd "$(dirname "$0")/.."
out=${POWER_RATIO_OUT:-build/checks/power_ratio}
runs="workload partial idle"

fail() {
  echo "POWER_RATIO FAIL: $*"
  exit 1
}

database=${1:-}
netlist=${2:-}
spef=${3:-}
[ -n "$database" ] || fail "no database given"
[ -f "$database" ] || fail "no database $database"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
for tool in verilator yosys openroad python3 make; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
rm -rf $out
mkdir -p $out

# Netlist and database
# Both are copied first, because the flow may rewrite them during the runs.
cp $database $out/design.odb || fail "could not copy $database"
if [ -z "$netlist" ]; then
  netlist=$out/netlist.v
  echo "read_db $out/design.odb; write_verilog $netlist" > $out/write_netlist.tcl
  openroad -exit -no_init -no_splash $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
    || fail "could not write the netlist of $database, see $out/write_netlist.log"
  subject="netlist of $database"
else
  subject="netlist $netlist"
  cp $netlist $out/netlist.v || fail "could not copy $netlist"
  netlist=$out/netlist.v
fi
grep -q "^ *module pondweed_qm" $netlist || fail "no module pondweed_qm in $netlist"

# Runs from design.json
python3 - > $out/design.txt <<'EOF' || fail "could not read design.json"
import json
design = json.load(open("design.json"))
print("files", " ".join(design["files"]))
print("bench", " ".join(design["bench"]["files"]))
print("period", design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
EOF
bench=$(awk '$1 == "bench" {$1 = ""; print}' $out/design.txt)
period=$(awk '$1 == "period" {print $2}' $out/design.txt)
[ -n "$bench" ] && [ -n "$period" ] || fail "design.json lacks the bench or the clocks"

# Gate-level testbench
scripts/gate_models.sh $netlist $out/models > $out/models.log 2>&1 || fail "cell models: $(tail -1 $out/models.log)"
verilator --binary --timing --trace --trace-underscore -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module pondweed_qm_tb -Mdir $out/obj -o bench $(cat $out/models/models.f) $netlist $bench scripts/power_dump.sv \
  > $out/build.log 2>&1 || fail "Verilator build of the gate-level testbench failed, see $out/build.log"

# Windows and VCDs
# A first run without a dump finds the window that the bench prints. The second
# run dumps that window and must print the same start.
vcds=""
for run in $runs; do
  plusargs=$(awk -v run="+test=$run" '$1 == "run" && $2 == run {$1 = ""; print}' $out/design.txt)
  [ -n "$plusargs" ] || fail "design.json has no +test=$run run"
  timeout 3600 $out/obj/bench $plusargs +period_ns=$period > $out/$run.log 2>&1
  from=$(awk '$1 == "FIGURE" && $2 == "power_from_ns" {print $3}' $out/$run.log)
  to=$(awk '$1 == "FIGURE" && $2 == "power_to_ns" {print $3}' $out/$run.log)
  [[ "$from" =~ ^[0-9.]+$ && "$to" =~ ^[0-9.]+$ ]] || fail "$run: no power window in $out/$run.log"
  verdict=$(grep -o '^BENCH [A-Z]*' $out/$run.log | tail -1)
  timeout 3600 $out/obj/bench $plusargs +period_ns=$period +power_vcd=$out/$run.vcd +power_from_ns=$from +power_to_ns=$to \
    > $out/$run.dump.log 2>&1
  grep -q '^POWER_DUMP to' $out/$run.dump.log || fail "$run: the dump did not reach the end of its window, see $out/$run.dump.log"
  again=$(awk '$1 == "FIGURE" && $2 == "power_from_ns" {print $3}' $out/$run.dump.log)
  [ "$again" = "$from" ] || fail "$run: the dumping run started its window at '$again', the first at $from"
  [ -s $out/$run.vcd ] || fail "$run: empty VCD"
  # OpenSTA's VCD reader takes the identifier of a real value for a timestamp when it
  # begins with '#', and stops (stoll). Real variables belong to the testbench, outside
  # the design's scope, so their value changes are taken out.
  sed -i '/^r/d' $out/$run.vcd || fail "$run: could not filter $out/$run.vcd"
  echo "$run: window $from to $to ns, bench verdict ${verdict#BENCH } on the netlist"
  vcds="$vcds $run $out/$run.vcd"
done

# Power
libs=$(make -s -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS 2>/dev/null \
  | sed -n 's/^\(TC_NLDM_LIB_FILES\|ADDITIONAL_LIBS\): *//p' | tr '\n' ' ')
[ -n "$libs" ] || fail "no typical Liberty files from flow/config.mk"
corner=$(zcat -f $(echo $libs | cut -d' ' -f1) | awk '
  $1 == "nom_voltage" {voltage = $3} $1 == "nom_temperature" {temperature = $3}
  END {gsub(";", "", voltage); gsub(";", "", temperature); if (voltage != "") printf "typical corner (TT, %s V, %s C)", voltage, temperature}')
[ -n "$corner" ] || fail "could not read the corner of the typical Liberty"
POWER_ODB=$out/design.odb POWER_DATABASE=$database POWER_NETLIST=$subject POWER_SPEF=$spef POWER_LIBS="$libs" POWER_VCDS="$vcds" \
  POWER_SDC=constraints/func.sdc POWER_CORNER="$corner" \
  openroad -exit -no_init -no_splash scripts/power_ratio.tcl > $out/power.log 2>&1
status=$?
grep -E '^(workload|partial|idle) |^POWER_RATIO' $out/power.log
grep -q '^POWER_RATIO \(PASS\|FAIL\)' $out/power.log || fail "no verdict from power_ratio.tcl, see $out/power.log"
exit $status
