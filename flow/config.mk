# Reutlingen-PEC, OpenROAD-flow-scripts settings by stage

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pec
export DESIGN_NICKNAME = pec
PEC_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(PEC_RTL)
export SDC_FILE = $(FLOW_DIR)pec_func.sdc
export PEC_SDC = $(SDC_FILE)
export PEC_FLOW = 1
export NUM_CORES = 8

# corners and macro views
# The kit's SRAM folder is the only one with all three macros in every corner.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PEC_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(PEC_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(PEC_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(PEC_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(PEC_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(PEC_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export REMOVE_ABC_BUFFERS = 1
export POST_SYNTH_TCL = $(FLOW_DIR)sdc_check.tcl

# floorplan: 3:1 outline, core on the cell grid (0.48 um sites, 3.78 um rows)
export DIE_AREA = 0 0 4263.84 1421.28
export CORE_AREA = 31.68 11.34 4232.16 1409.94
export MAKE_TRACKS = $(FLOW_DIR)setup.tcl
export FASTROUTE_TCL = $(SCRIPTS_DIR)/noop.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan.tcl
# Macros and pins are placed by our own script at the end of the first
# floorplan step. The Makefile skips the stock macro placer, which refuses a
# block whose cells exceed its target utilization even with every macro fixed.
export IO_CONSTRAINTS = $(FLOW_DIR)floorplan.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)pdn_check.tcl
# Wire and via parasitics for each corner, fitted to sign-off's extraction
# (max RC at slow, min RC at fast, 20 ohm per via) by scripts/fit_rc.py.
# The platform's values read nominal capacitance at both corners and 2 ohm
# per via, 0.64 ns short of sign-off's setup at the slow corner.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)rc.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)place_repair.tcl
# The detailed placement optimiser scatters cells off the site grid on this
# floorplan and then crashes; the legalizer alone places every cell cleanly.
export ENABLE_DPO = 0
export HOLD_SLACK_MARGIN = 0.05
# Repair holds slew and capacitance 20% inside the Liberty limits that
# sign-off judges, since its estimates come before the final wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# clock tree
# IHP's fanout limit of 8 binds the tree as well, so leaf clusters hold 8
# sinks at most. CTS_ARGS replaces the flow's own flags, so they are all
# repeated there, with the gated branches balanced against the free ones.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_BUF_LIST)} -balance_levels -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_DIR)macro_clocks.tcl
# Timing repair waits for the SDC to be read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)clock.tcl

# routing
# Signals stay on Metal2 to Metal5, as set for the floorplan. Layer
# adjustments for global routing come in after placement.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route.tcl
# The repair after global routing is our own (flow/grt_repair.tcl), so that
# an incremental route that ends congested is followed by a full route
# instead of stopping the run. Antennas are repaired with a margin after it,
# in place of the flow's own pass.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)grt_repair.tcl
# The fillers go in before detailed routing. The flow's own antenna rounds
# after it would find no site for a diode (DPL-0036 in run route_2), so our
# own rounds take the fillers out first.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)fill.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)antenna_route.tcl

# finishing
# No metal density fill, since sign-off leaves the kit's density rules out.
export USE_FILL = 0
