#!/usr/bin/env bash
# Scan shift simulation of every chain in a placed or routed database
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export PEC_ODB=${PEC_ODB:-build/pec/placed.odb}
export PEC_SCAN_DIR=${PEC_SCAN_DIR:-build/ver/scan}
out=$PEC_SCAN_DIR
mkdir -p "$out"
rm -f "$out"/chains.txt "$out"/registers.txt "$out"/netlist.v "$out"/shift.vvp

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

# chains and netlist from the database
if ! openroad -no_init -exit -threads 2 scripts/scan_shift.tcl > "$out/trace.log" 2>&1; then
  tail -5 "$out/trace.log"
  fail "tracing $PEC_ODB failed"
fi

# Icarus lets a register behind a clock buffer take its neighbour's new value
# in the same step, so the kit's register and latch outputs get 0.1 ns here.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$out/cells.v"
grep -q 'buf #0.1 (Q, int_fwire_IQ)' "$out/cells.v" || fail "no register output found in the kit's cell models"

# trace
faults=0
plusargs=()
lengths=()
index=0
echo "chains of $PEC_ODB"
while read -r scan_out scan_in length inversions start; do
  if [[ $start == "$scan_in" ]]; then
    echo "  $scan_out from $scan_in: $length registers, $inversions inversions"
  else
    echo "  $scan_out reaches $start, not $scan_in, after $length registers"
    faults=$((faults + 1))
  fi
  plusargs+=("+length$index=$length" "+invert$index=$((inversions % 2))")
  [[ $index -lt 8 ]] && lengths+=("$length")
  index=$((index + 1))
done < "$out/chains.txt"

read -r registers stitched missing shared < "$out/registers.txt"
echo "  $registers scan registers, $stitched on the chains, $missing left off, $shared on more than one"
if ((missing > 0 || shared > 0)); then
  faults=$((faults + 1))
fi

# Shift time follows the longest chain, so the core chains may differ by 1%.
longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -1)
shortest=$(printf '%s\n' "${lengths[@]}" | sort -n | head -1)
spread=$((longest - shortest))
allowed=$(((longest + 99) / 100))
echo "  core chains $shortest to $longest registers, spread $spread (at most $allowed)"
if ((spread > allowed)); then
  faults=$((faults + 1))
fi

# simulation
start=$(date +%s)
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb \
  tb/scan/scan_shift_tb.sv tb/scan/sram_stubs.v "$out/netlist.v" \
  "$out/cells.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$out/compile.log" | tail -5; fail "compile failed"; }
vvp -n "$out/shift.vvp" "${plusargs[@]}" > "$out/shift.log" 2>&1 || true
echo "simulation, $(($(date +%s) - start)) s"
grep -E 'PASS|FAIL|shift of|ERROR|error' "$out/shift.log" | sed 's/^/  /' || true

chains=$(grep -c ' PASS$' "$out/shift.log" || true)
if ((faults == 0 && chains == 9)); then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
  exit 1
fi
