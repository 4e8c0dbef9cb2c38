#!/usr/bin/env bash
# Phase window of cfg_clk against core_clk on a routed database, every corner and mode
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
: "${PEC_ODB:?routed database}"
: "${PEC_SPEF_DIR:?folder of sign-off SPEF files, one a corner}"
out=${PEC_WINDOW_DIR:-build/ver/window}
# offsets of cfg_clk behind core_clk (ns) that the block must allow
read -r need_early need_late <<< "${PEC_WINDOW:--0.05 0.05}"
mkdir -p "$out"
rm -f "$out"/*.log

early=-1e9
late=1e9
status=0
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  for mode in func shift; do
    log=$out/${corner}_$mode.log
    spef=$PEC_SPEF_DIR/$corner.spef
    if [[ ! -s $spef ]]; then
      echo "FAIL $corner $mode: no SPEF $spef"
      status=1
      continue
    fi
    if ! PEC_SPEF=$spef PEC_CORNER=$corner PEC_MODE=$mode \
         openroad -no_init -exit -threads 2 scripts/clock_window.tcl > "$log" 2>&1; then
      grep -E '^FAIL' "$log" || tail -5 "$log"
      status=1
      continue
    fi
    grep '^path ' "$log"
    read -r _ _ _ session_early session_late < <(grep '^window ' "$log") || true
    if [[ -z ${session_late:-} ]]; then
      echo "FAIL $corner $mode: no window line in $log"
      status=1
      continue
    fi
    early=$(awk -v a="$early" -v b="$session_early" 'BEGIN { print (a > b) ? a : b }')
    late=$(awk -v a="$late" -v b="$session_late" 'BEGIN { print (a < b) ? a : b }')
    unset session_early session_late
  done
done

if ((status)); then
  echo "WINDOW FAIL"
  exit 1
fi
printf 'window: cfg_clk from %.3f to %.3f ns behind core_clk, required %s to %s\n' "$early" "$late" "$need_early" "$need_late"
if awk -v e="$early" -v l="$late" -v ne="$need_early" -v nl="$need_late" 'BEGIN { exit !(e <= ne && l >= nl) }'; then
  echo "WINDOW PASS"
else
  echo "WINDOW FAIL"
  exit 1
fi
