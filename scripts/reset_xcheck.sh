#!/usr/bin/env bash
# Four-state simulation of the RTL from an unknown start through both resets
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${PEC_XCHECK_DIR:-build/ver/xcheck}
rm -rf "$out"
mkdir -p "$out"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# bad-input edits, on a copy of the RTL
if [[ -n ${PEC_EDIT:-} ]]; then
  mkdir -p "$out/rtl"
  cp "${files[@]}" "$out/rtl/"
  bash "$PEC_EDIT" "$out/rtl"
  files=("${files[@]/#rtl\//$out/rtl/}")
fi

# Icarus cannot read every construct of the RTL, so Yosys elaborates it
# first (read_slang and proc, no optimisation) and Icarus runs the result.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --threads 2 --top pec ${files[*]}
  hierarchy -top pec
  proc
  opt_clean
  write_verilog -noattr $out/pec_rtl.v
" > /dev/null || { echo "elaboration failed"; echo "XCHECK FAIL"; exit 1; }

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tb/xcheck/xcheck_tb.sv "$out/pec_rtl.v" "${models[@]}" \
     > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | tail -10
  echo "XCHECK FAIL"
  exit 1
fi
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
grep -vE '^VCD|finish called' "$out/xcheck.log" || true
tail -1 "$out/xcheck.log" | grep -q '^XCHECK PASS$' || grep -q '^XCHECK PASS$' "$out/xcheck.log"
