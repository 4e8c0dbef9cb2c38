# Reutlingen-PEC, ECO revision clamp: dose clamp with the sticky CLAMP flag, on the routed base
include = ["signoff/pec.limits.toml", "signoff/decks/$decks.toml", "$build/pec_clamp_frozen.toml"]
design = "$build/pec_clamp_signoff.json"
patience = 3

# build folder (make's BUILD) and the base stage that the ECO started from
[vars]
build = "build/pec"
base = "postroute"
decks = "release"

# the revision's own synthesis of its patched sources, and the ECO's layout
[files]
synth = "$build/pec_clamp_synth.v"
odb = "$build/pec_clamp.odb"
gds = "$build/pec_clamp.gds"

# Against the base database. The patch cells (eco_clamp_*) are new and only
# they were placed. Base cells that the patch left without loads are removed,
# so are base buffers that only add delay on the new paths, base gates on
# those paths may be resized, and each new flop joins a leaf of the base
# clock tree. make writes the changed cells by name into
# $build/pec_clamp_frozen.toml, from the ECO's own record of what it changed.
[frozen]
start = "$build/$base.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO clamp: base cells left without loads and base buffers on the new paths are removed, base gates on those paths may be resized, and new flops join base clock leaves"

# at most 300 instances added or moved (specification, Late changes), with
# resized base cells counted as moved
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 300

# Outline fixed at RTL freeze: 46% utilization and 3:1 (specification, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 6060111

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.99
max = 3.01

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

# Every register of the map is 16 bits wide or less, and both responses are
# OKAY (0) or SLVERR (2), as the interface description states.
[[allow]]
what = "constant_output"
names = ["axil_rdata[16]", "axil_rdata[17]", "axil_rdata[18]", "axil_rdata[19]", "axil_rdata[20]", "axil_rdata[21]",
  "axil_rdata[22]", "axil_rdata[23]", "axil_rdata[24]", "axil_rdata[25]", "axil_rdata[26]", "axil_rdata[27]",
  "axil_rdata[28]", "axil_rdata[29]", "axil_rdata[30]", "axil_rdata[31]", "axil_bresp[0]", "axil_rresp[0]"]
reason = "register bits above 15 read as zero, and the responses are OKAY or SLVERR only"

# Byte addresses of 32-bit words, and registers of 16 bits at most.
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[16]", "axil_wdata[17]",
  "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
  "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]",
  "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the two low address bits select a byte of a word, and writes to bits above 15 are ignored"
