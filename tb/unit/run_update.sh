#!/usr/bin/env bash
# Lint pec_update_path and run its unit testbench in Verilator and Icarus.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UPDATE_BUILD:-$root/build/update}
seeds=${UPDATE_SEEDS:-"1 2 3"}
rtl="$root/rtl/pec_interpolator.sv $root/rtl/pec_updater.sv $root/rtl/pec_streamer.sv $root/rtl/pec_update_path.sv"
mkdir -p "$out"

verilator --lint-only -Wall --top-module pec_update_path $rtl

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module update_tb -Mdir "$out/verilator" -o update_tb \
  $rtl "$root/tb/unit/update_tb.sv" > "$out/verilator_build.log"

for seed in $seeds; do
  python3 "$root/tb/unit/update_ref.py" "$out/runs_$seed.hex" --seed "$seed" > "$out/ref_$seed.log"
  "$out/verilator/update_tb" +stim="$out/runs_$seed.hex" +verilator+seed+"$seed" | tee "$out/verilator_$seed.log"
  grep -q "^PASS update_tb" "$out/verilator_$seed.log"
done

iverilog -g2012 -o "$out/update_tb.vvp" -s update_tb $rtl "$root/tb/unit/update_tb.sv"
vvp -n "$out/update_tb.vvp" +stim="$out/runs_1.hex" | tee "$out/icarus_1.log"
grep -q "^PASS update_tb" "$out/icarus_1.log"

# Bad input: a reference one cycle and one read off must fail
python3 "$root/tb/unit/update_ref.py" "$out/runs_skew.hex" --seed 1 --skew 1 > "$out/ref_skew.log"
"$out/verilator/update_tb" +stim="$out/runs_skew.hex" +verilator+seed+1 > "$out/verilator_skew.log"
grep -q "^FAIL update_tb" "$out/verilator_skew.log"
grep -q "interpolation took [0-9]* cycles, expected" "$out/verilator_skew.log"
grep -q "coarse reads [0-9]* [0-9]*, expected" "$out/verilator_skew.log"
echo "bad input: $(grep "^FAIL update_tb" "$out/verilator_skew.log")"
