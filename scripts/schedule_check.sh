#!/usr/bin/env bash
# Deposit loop and update path latency, measured in the top-level testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${PEC_SCHEDULE_DIR:-build/ver/schedule}
mkdir -p "$out"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

verdict() {
  echo "SCHEDULE $1"
  [[ $1 == PASS ]]
}

if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module pec_tb -Mdir "$out/obj" -o schedule_tb \
     tb/schedule/sg13g2_slgcp_1.sv \
     "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
     "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
     "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
     "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     "${files[@]}" tb/pec_tb_pkg.sv tb/pec_tb.sv \
     tb/schedule/update_schedule.sv tb/schedule/deposit_schedule.sv tb/schedule/bind.sv \
     > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  verdict FAIL
fi

# The workload runs every tile through three passes, so both the WD write and the
# handover are measured. The build run holds the tile of 512 shots into one cell.
failed=0
for test in workload build; do
  # shellcheck disable=SC2086
  "$out/obj/schedule_tb" +test=$test +period_ns=8.333 ${PEC_SCHEDULE_ARGS:-} > "$out/$test.log" 2>&1 || true
  echo "$test run"
  grep -E '^(update path|deposit loop):' "$out/$test.log" | sed 's/^/  /' || true
  tail -1 "$out/$test.log" | grep -q '^BENCH PASS' || grep -q '^BENCH PASS' "$out/$test.log" || { echo "  bench failed"; failed=1; }
done

grep -q '^UPDATE PATH PASS' "$out/workload.log" || failed=1
grep -q '^UPDATE PATH FAIL' "$out/workload.log" "$out/build.log" && failed=1
grep -q '^DEPOSIT LOOP PASS' "$out/build.log" || failed=1
grep -q '^DEPOSIT LOOP FAIL' "$out/workload.log" "$out/build.log" && failed=1
if ((failed)); then
  verdict FAIL
else
  verdict PASS
fi
