#!/bin/bash
# Duty of every clock gate and the flip-flops behind it on the testbench's power runs, in RTL simulation
#
#   scripts/gate_duty.sh [RUN ...]
#
# RUN names a +test= run of design.json (default: workload partial idle). The first run is the
# reference of the ratios. GATE_DUTY_OUT moves the work folder, GATE_DUTY_JOBS sets the build jobs.
set -u
cd "$(dirname "$0")/.."
out=${GATE_DUTY_OUT:-build/checks/gate_duty}
jobs=${GATE_DUTY_JOBS:-4}
runs=${*:-workload partial idle}

fail() {
  echo "GATE_DUTY FAIL: $*"
  exit 1
}

for tool in verilator yosys python3 make; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
rm -rf $out
mkdir -p $out

# Sources and runs from design.json
python3 - > $out/design.txt <<'EOF' || fail "could not read design.json"
import json
design = json.load(open("design.json"))
print("files", " ".join(design["files"]))
print("top", design["top"])
print("bench", " ".join(design["bench"]["files"]))
print("benchtop", design["bench"]["top"])
print("period", design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print("run", plusargs)
EOF
rtl=$(awk '$1 == "files" {$1 = ""; print}' $out/design.txt)
top=$(awk '$1 == "top" {print $2}' $out/design.txt)
bench=$(awk '$1 == "bench" {$1 = ""; print}' $out/design.txt)
benchtop=$(awk '$1 == "benchtop" {print $2}' $out/design.txt)
period=$(awk '$1 == "period" {print $2}' $out/design.txt)
[ -n "$rtl" ] && [ -n "$top" ] && [ -n "$bench" ] && [ -n "$benchtop" ] && [ -n "$period" ] \
  || fail "design.json lacks files, bench or clocks"
for run in $runs; do
  grep -q "^run +test=$run " $out/design.txt || fail "design.json has no +test=$run run"
done
models="tests/unit/fakeram7_256x34.v tests/unit/fakeram7_256x32.v macros/fakeregfile_128x64.v tests/unit/ICGx1_ASAP7_75t_R.sv"

# Flip-flops behind each gate
# The RTL is elaborated and flattened, with the gate cell and the macros as black boxes, and each
# flip-flop bit is traced by its clock net to the gate cell or clock port that drives it.
# Synthesis puts a register gate ahead of every eight or more flip-flops that share a clock and
# an enable, so those are counted apart: behind such a gate a flip-flop sees only the edges that
# its own enable lets through, which this script does not measure.
cat > $out/elaborate.ys <<EOF
read_verilog -sv -lib $models
read_slang --top $top -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions -Irtl $rtl
proc
flatten
memory
opt_dff
opt_clean
write_json $out/rtl.json
EOF
yosys -q -l $out/elaborate.log -s $out/elaborate.ys > /dev/null 2>&1 || fail "elaboration failed, see $out/elaborate.log"
python3 - $out/rtl.json $top > $out/flops.txt <<'EOF' || fail "could not count the flip-flops, see $out/flops.txt"
import collections
import json
import sys

netlist = json.load(open(sys.argv[1]))
module = netlist["modules"][sys.argv[2]]
driver = {}
for port in ("core_clk", "fabric_clk"):
    for bit in module["ports"][port]["bits"]:
        driver[bit] = port
for name, cell in module["cells"].items():
    if cell["type"] == "ICGx1_ASAP7_75t_R":
        for bit in cell["connections"]["GCLK"]:
            driver[bit] = name.removesuffix(".u_icg")
flops = collections.Counter({gate: 0 for gate in driver.values()})
enabled = collections.Counter()
stray = 0
for name, cell in module["cells"].items():
    if cell["type"].startswith("$") and "dff" in cell["type"] and "CLK" in cell["connections"]:
        width = len(cell["connections"]["Q"])
        clock = cell["connections"]["CLK"][0]
        if clock not in driver:
            stray += width
            print("stray", name, width)
            continue
        flops[driver[clock]] += width
        if "EN" in cell["connections"]:
            enable = (clock, str(cell["connections"]["EN"][0]), cell["parameters"].get("EN_POLARITY", "1"))
            enabled[enable] += width
if stray:
    print("ERROR", stray, "flip-flop bits on a clock that no gate or clock port drives")
    sys.exit(1)
behind = collections.Counter()
register_gates = collections.Counter()
for (clock, _, _), width in enabled.items():
    if width >= 8:
        behind[driver[clock]] += width
        register_gates[driver[clock]] += 1
for gate, count in sorted(flops.items()):
    print("flops", gate, count, behind[gate], register_gates[gate])
EOF

# Build
verilator --binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --top-module $benchtop -Mdir $out/obj -o bench $models $rtl $bench scripts/gate_duty_probe.sv \
  > $out/build.log 2>&1 || fail "Verilator build failed, see $out/build.log"

# Runs
# A first run finds the power window that the bench prints, and a second counts the edges in it.
for run in $runs; do
  plusargs=$(awk -v run="+test=$run" '$1 == "run" && $2 == run {$1 = ""; print}' $out/design.txt)
  timeout 1200 $out/obj/bench $plusargs +period_ns=$period > $out/$run.log 2>&1
  from=$(awk '$1 == "FIGURE" && $2 == "power_from_ns" {print $3}' $out/$run.log)
  to=$(awk '$1 == "FIGURE" && $2 == "power_to_ns" {print $3}' $out/$run.log)
  [[ "$from" =~ ^[0-9.]+$ && "$to" =~ ^[0-9.]+$ ]] || fail "$run: no power window in $out/$run.log"
  grep -q '^BENCH PASS' $out/$run.log || fail "$run: the bench did not pass, see $out/$run.log"
  timeout 1200 $out/obj/bench $plusargs +period_ns=$period +duty_from_ns=$from +duty_to_ns=$to > $out/$run.duty.log 2>&1
  grep -q '^GATE_DUTY_END' $out/$run.duty.log || fail "$run: the counting run did not reach the window's end, see $out/$run.duty.log"
  again=$(awk '$1 == "FIGURE" && $2 == "power_from_ns" {print $3}' $out/$run.duty.log)
  [ "$again" = "$from" ] || fail "$run: the counting run started its window at '$again', the first at $from"
done

# Table and ratios
python3 - $out $runs <<'EOF'
import sys

out, runs = sys.argv[1], sys.argv[2:]
flops = {}
pins = {}
for line in open(f"{out}/flops.txt"):
    _, gate, count, behind, register_gates = line.split()
    flops[gate] = int(count)
    pins[gate] = int(count) - int(behind) + int(register_gates)

def gate_name(path):
    path = path.split(".dut.", 1)[1]
    if path == "u_core_clk_probe":
        return "core_clk"
    if path == "u_fabric_clk_probe":
        return "fabric_clk"
    return path.removesuffix(".u_gate_duty_probe")

duty = {}
core_cycles = {}
for run in runs:
    duty[run] = {}
    for line in open(f"{out}/{run}.duty.log"):
        if line.startswith("GATE_DUTY "):
            _, path, open_edges, edges = line.split()
            duty[run][gate_name(path)] = (int(open_edges), int(edges))
    missing = set(flops) ^ set(duty[run])
    if missing:
        print(f"GATE_DUTY FAIL: {run}: gates seen in one of elaboration and simulation only: {' '.join(sorted(missing))}")
        sys.exit(1)
    core_cycles[run] = duty[run]["core_clk"][1]
    if core_cycles[run] == 0:
        print(f"GATE_DUTY FAIL: {run}: no core cycles in the window")
        sys.exit(1)

# Pins are the clock pins that every open edge reaches: the flip-flops without a register gate
# and the register gates themselves.
print(f"{'gate':44s} {'flops':>6s} {'pins':>6s}" + "".join(f" {run:>9s}" for run in runs))
for gate in sorted(flops, key=lambda g: (g in ("core_clk", "fabric_clk"), g)):
    cells = "".join(f" {100.0 * duty[run][gate][0] / max(duty[run][gate][1], 1):8.1f}%" for run in runs)
    print(f"{gate:44s} {flops[gate]:6d} {pins[gate]:6d}{cells}")

rates = {}
for run in runs:
    clocked = sum(flops[g] * duty[run][g][0] for g in flops)
    reached = sum(pins[g] * duty[run][g][0] for g in flops)
    rates[run] = (clocked / core_cycles[run], reached / core_cycles[run])
    print(f"{run}: {core_cycles[run]} core cycles, {clocked} clocked flop-cycles, {reached} pin-cycles, "
          f"{rates[run][0]:.0f} flops and {rates[run][1]:.0f} pins a core cycle")
reference = runs[0]
for run in runs[1:]:
    print(f"GATE_DUTY {run}/{reference}: {100.0 * rates[run][0] / rates[reference][0]:.1f}% of the clocked flop-cycles "
          f"and {100.0 * rates[run][1] / rates[reference][1]:.1f}% of the pin-cycles a core cycle")
EOF
