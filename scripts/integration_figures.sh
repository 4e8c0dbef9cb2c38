#!/usr/bin/env bash
# Layout and port figures of the integration notes for one routed database
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${PEC_FIGURES_DIR:-build/ver/figures}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/figures.txt
figures=$out/figures.txt

status=0
fail() {
  echo "FAIL $1" | tee -a "$figures"
  status=1
}

if [[ -z ${PEC_ODB:-} || ! -s $PEC_ODB ]]; then
  fail "no routed database '${PEC_ODB:-}' (PEC_ODB)"
  echo "FIGURES FAIL"
  exit 1
fi
if [[ -z ${PEC_SPEF_DIR:-} || ! -d $PEC_SPEF_DIR ]]; then
  fail "no SPEF folder '${PEC_SPEF_DIR:-}' (PEC_SPEF_DIR)"
  echo "FIGURES FAIL"
  exit 1
fi

# one corner a session
# A session with several corners loaded can time one corner with another's
# delays, so every corner gets its own. The layout figures and the port
# registers are read once, in the first session.
sessions=(
  "slow_1p08V_125C func layout setup arrival skew"
  "typ_1p20V_25C func arrival"
  "fast_1p32V_m40C func hold arrival"
  "slow_1p08V_125C shift setup"
  "fast_1p32V_m40C shift hold"
)
for session in "${sessions[@]}"; do
  read -r corner mode wanted <<< "$session"
  log=$out/${corner}_$mode.log
  spef=$PEC_SPEF_DIR/$corner.spef
  if [[ ! -s $spef ]]; then
    fail "$corner $mode: no SPEF $spef"
    continue
  fi
  if ! PEC_SPEF=$spef PEC_CORNER=$corner PEC_MODE=$mode PEC_FIGURES=$wanted \
       openroad -no_init -exit -threads 2 scripts/integration_figures.tcl > "$log" 2>&1; then
    grep -E '^(FAIL|Error)' "$log" | tee -a "$figures" || tail -5 "$log"
    fail "$corner $mode: session failed, see $log"
    continue
  fi
  if ! grep -qx "done $corner $mode" "$log"; then
    fail "$corner $mode: session ended early, see $log"
    continue
  fi
  grep -E '^(die|core|pin|pins|centre|straps|slack|untimed|arrival|port_registers) ' "$log" | tee -a "$figures" \
    || fail "$corner $mode: no figures in $log"
done

# sign-off's own figures, for comparison
if [[ -n ${PEC_SIGNOFF_DIR:-} ]]; then
  report=$PEC_SIGNOFF_DIR/report.json
  if [[ ! -s $report ]]; then
    fail "no sign-off report $report"
  elif ! python3 - "$report" > "$out/signoff.log" 2>&1 <<'EOF'
import json
import sys

with open(sys.argv[1]) as source:
    report = json.load(source)
lines = []
for name, value in report["figures"].items():
    if name.startswith("clock_arrival_") or name == "port_skew_ns":
        lines.append(f"signoff {name} {value:.3f}")
for item in report["checks"]["clocks"]["items"]:
    if item["name"].startswith("port_skew/func/"):
        lines.append(f"signoff {item['name']} {item['text']}")
if not lines:
    sys.exit("no clock_arrival or port_skew figures in the report")
print("\n".join(lines))
EOF
  then
    tail -3 "$out/signoff.log"
    fail "reading $report failed"
  else
    tee -a "$figures" < "$out/signoff.log"
  fi
fi

if ((status)); then
  echo "FIGURES FAIL"
  exit 1
fi
