# Bad input for scripts/reset_xcheck.sh, run on a copy of the RTL: the reset of
# the AXI write response valid removed. The check must find axil_bvalid unknown.
set -euo pipefail
rtl=$1
grep -q "^      axil_bvalid  <= 1'b0;$" "$rtl/pec_axil.sv"
sed -i "/^      axil_bvalid  <= 1'b0;$/d" "$rtl/pec_axil.sv"
