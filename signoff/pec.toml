# Reutlingen-PEC, level pec: how the implementation is judged
include = "signoff/pec.limits.toml"
design = "design.json"
patience = 3

# build folder of the run being judged (make's BUILD)
[vars]
build = "build/pec"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["flow/pec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pec_shift.sdc"]

# Both reset pins are asserted asynchronously and released through each
# domain's two-flop synchroniser. Each domain also samples the other's pin
# through a synchroniser of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop synchroniser in each domain"

# In shift mode test_mode bypasses the synchronisers, and the tester holds
# both reset pins inactive while it shifts.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers; the tester keeps both resets inactive during shift"

# The flow swaps in scan registers and stitches nine chains after global
# placement, onto the scan ports that the RTL declares and leaves idle.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "scan_cfg_in", "scan_cfg_out"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
