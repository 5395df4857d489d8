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

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
