#!/usr/bin/env bash
# Builds and runs every periphery unit test with Verilator; prints one total line at the end.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD_DIR:-$(mktemp -d /tmp/pq_unit.XXXXXX)}
mkdir -p "$work"
unit=$root/tests/unit
rtl=$root/rtl
models="$unit/ICGx1_ASAP7_75t_R.sv $unit/fakeram7_256x34.v $unit/fakeram7_256x32.v $root/macros/fakeregfile_128x64.v"
wrappers="$rtl/pq_clock_gate.sv $rtl/pq_queue_ram.sv $rtl/pq_map_ram.sv $rtl/pq_link_ram.sv"

declare -A sources
sources[pq_bank_arb_tb]="$rtl/pq_bank_arb.sv $wrappers $models"
sources[pq_mbist_tb]="$rtl/pq_mbist.sv $wrappers $models"
sources[pq_ahb_regs_tb]="$rtl/pq_ahb_regs.sv $rtl/pq_clock_gate.sv $unit/ICGx1_ASAP7_75t_R.sv"
sources[pq_cdc_tb]="$rtl/pq_cdc.sv $rtl/pq_ahb_regs.sv $rtl/pq_sync.sv $rtl/pq_reset_sync.sv $rtl/pq_clock_gate.sv $unit/ICGx1_ASAP7_75t_R.sv"

total_passed=0
total_failed=0
for test in pq_bank_arb_tb pq_mbist_tb pq_ahb_regs_tb pq_cdc_tb; do
  [ -f "$unit/$test.sv" ] || continue
  log=$work/$test.log
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$test" \
      -Mdir "$work/$test" "$unit/$test.sv" ${sources[$test]} >"$work/$test.build.log" 2>&1; then
    echo "$test: build failed, see $work/$test.build.log"
    total_failed=$((total_failed + 1))
    continue
  fi
  "$work/$test/V$test" >"$log" 2>&1
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "$test: no result line, see $log"
    total_failed=$((total_failed + 1))
    continue
  fi
  grep -E '^FAIL' "$log" | head -5
  echo "$test: $line"
  total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
done

# The top-level testbench with seven relink engines, on its grant scenario alone. Verilator takes no
# defparam that reaches below an instance of the top, and the bench itself must not set parameters, so
# a copy of it with the count given on dut is built here.
engines7=$work/pondweed_qm_tb_engines7.sv
sed -e 's/^  pondweed_qm dut (/  pondweed_qm #(.RELINK_ENGINES(7)) dut (/' \
    -e 's/^  localparam int ENGINES = 6;/  localparam int ENGINES = 7;/' "$root/tb/pondweed_qm_tb.sv" >"$engines7"
design=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root")
if ! grep -q 'RELINK_ENGINES(7)' "$engines7"; then
  echo "pondweed_qm_tb engines 7: dut instance not found in the bench"
  total_failed=$((total_failed + 1))
elif ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pondweed_qm_tb \
    -Mdir "$work/engines7" -I"$root" -I"$root/tb" $models $design "$root/tb/pq_ref_model.sv" "$engines7" >"$work/engines7.build.log" 2>&1; then
  echo "pondweed_qm_tb engines 7: build failed, see $work/engines7.build.log"
  total_failed=$((total_failed + 1))
else
  for seed in 2 3 4; do
    log=$work/engines7.seed$seed.log
    (cd "$root" && "$work/engines7/Vpondweed_qm_tb" +test=grants +seed=$seed +period_ns=1.111) >"$log" 2>&1
    grep -E '^ERROR|^FIGURE relink_offer' "$log" | head -3
    if grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      echo "pondweed_qm_tb engines 7 grants seed $seed: passed"
      total_passed=$((total_passed + 1))
    else
      echo "pondweed_qm_tb engines 7 grants seed $seed: failed, see $log"
      total_failed=$((total_failed + 1))
    fi
  done
fi

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
