#!/usr/bin/env bash
# Configuration path unit testbench, in Verilator from random start states and in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "${CONFIG_RTL:-$root/rtl}" && pwd)
out=${CONFIG_OUT:-$root/build/config}
seeds=${CONFIG_SEEDS:-"1 2 3 4"}
mkdir -p "$out"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="$rtl_dir/pec_clock_gate.sv $rtl_dir/pec_reset_sync.sv $rtl_dir/pec_axil.sv $rtl_dir/pec_regfile.sv $rtl_dir/pec_core_config.sv"
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module config_tb -Mdir "$out/verilator" -o config_tb \
  $rtl $models "$root/tb/unit/config_tb.sv" > "$out/verilator_build.log"

for seed in $seeds; do
  "$out/verilator/config_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$out/verilator_$seed.log"
  grep -q "^PASS config_tb" "$out/verilator_$seed.log"
done

iverilog -g2012 -o "$out/config_tb.vvp" -s config_tb $rtl $models "$root/tb/unit/config_tb.sv" 2> "$out/icarus_build.log"
vvp -n "$out/config_tb.vvp" +seed=11 | tee "$out/icarus_11.log"
grep -q "^PASS config_tb" "$out/icarus_11.log"
