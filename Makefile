# Reutlingen-PEC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/pec
SIGNOFF_JOBS ?= 8

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PEC_RTL ?= $(RTL)
export PEC_RTL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/orfs
RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/pec/base
LOGS = $(BUILD)/logs
STAMPS = $(BUILD)/stamps

# Each stage is keyed by a hash of its inputs, its section of flow/config.mk
# and the key of the stage before, so it runs again only when the content of
# something it reads has changed.
section = sed -nE '/^\# $(1)(:|$$)/,/^\# $(2)(:|$$)/p' flow/config.mk
key = $(shell { echo $(3); $(call section,$(1),$(2)); cat $(4); } | sha256sum | cut -c1-16)

# only the top and the source list of design.json key synthesis, not the bench
DESIGN_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(d["top"], *d["files"])')
SYNTH_KEY := $(call key,design,floorplan,$(DESIGN_SOURCES),$(PEC_RTL))
FLOORPLAN_KEY := $(call key,floorplan,placement,$(SYNTH_KEY),flow/pec_func.sdc flow/sdc_check.tcl flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl flow/pdn_check.tcl)
PLACE_KEY := $(call key,placement,clock tree,$(FLOORPLAN_KEY),flow/place.tcl flow/place_repair.tcl)
CTS_KEY := $(call key,clock tree,routing,$(PLACE_KEY),flow/macro_clocks.tcl flow/clock.tcl)
ROUTE_KEY := $(call key,routing,finishing,$(CTS_KEY),flow/route.tcl flow/antenna.tcl flow/fill.tcl flow/antenna_route.tcl)
FINISH_KEY := $(call key,finishing,end,$(ROUTE_KEY),)
ECO_KEY := $(shell { echo $(FINISH_KEY); cat flow/eco.tcl; } | sha256sum | cut -c1-16)

SYNTH_STAMP = $(STAMPS)/synth-$(SYNTH_KEY)
FLOORPLAN_STAMP = $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
PLACE_STAMP = $(STAMPS)/place-$(PLACE_KEY)
CTS_STAMP = $(STAMPS)/cts-$(CTS_KEY)
ROUTE_STAMP = $(STAMPS)/route-$(ROUTE_KEY)
FINISH_STAMP = $(STAMPS)/finish-$(FINISH_KEY)
ECO_STAMP = $(STAMPS)/eco-$(ECO_KEY)
ECO_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/pec/eco

.PHONY: synth floorplan place cts route finish final eco early check-floorplan clock-check images routed-image signoff-extra-drc scan-shift xcheck schedule bench tests ci signoff clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
finish: $(FINISH_STAMP)
final: $(FINISH_STAMP)
eco: $(ECO_STAMP)

$(SYNTH_STAMP):
	@mkdir -p $(STAMPS) $(LOGS)
	rm -f $(STAMPS)/synth-*
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	grep -E '^ +[0-9]+ +\S+ +cells$$' $(BUILD)/orfs/reports/ihp-sg13g2/pec/base/synth_stat.txt
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan-*
	$(ORFS) clean_floorplan
	cp flow/pec_func.sdc $(RESULTS)/1_2_yosys.sdc
	{ $(ORFS) do-1_synth && $(ORFS) do-2_1_floorplan && cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb && \
	  $(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc; } \
	  > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/place-*
	$(ORFS) clean_place
	$(ORFS) do-place > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	touch $@

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(STAMPS)/cts-*
	$(ORFS) clean_cts
	$(ORFS) do-cts > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb
	touch $@

$(ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(STAMPS)/route-*
	$(ORFS) clean_route
	$(ORFS) do-route > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb
	touch $@

$(FINISH_STAMP): $(ROUTE_STAMP)
	rm -f $(STAMPS)/finish-*
	$(ORFS) clean_finish
	$(ORFS) do-finish do-gds > $(LOGS)/finish.log 2>&1 || { tail -20 $(LOGS)/finish.log; exit 1; }
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	touch $@

# ECO on the routed database, as the flow variant eco
$(ECO_STAMP): $(FINISH_STAMP)
	rm -f $(STAMPS)/eco-*
	rm -rf $(ECO_RESULTS) $(BUILD)/orfs/logs/ihp-sg13g2/pec/eco $(BUILD)/orfs/reports/ihp-sg13g2/pec/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_in.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_in.sdc
	signoff run signoff/pec.toml -D build=$(BUILD) -D stage=final -j 2 --only parasitics --out $(BUILD)/eco_parasitics > $(LOGS)/eco_parasitics.log
	{ PEC_SPEF_DIR=$(BUILD)/eco_parasitics/parasitics $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco run && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds; } > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(BUILD)/eco.odb
	cp $(ECO_RESULTS)/6_final.gds $(BUILD)/eco.gds
	touch $@

# constraints and taps on the placed database
early: $(PLACE_STAMP)
	signoff run signoff/pec.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/placed.odb --out build/ci/early

# floorplan and scan targets, and the check's own bad-input case
check-floorplan: $(PLACE_STAMP)
	PEC_ODB=$(BUILD)/placed.odb openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl
	! PEC_ODB=$(BUILD)/placed.odb PEC_EDIT=tests/cases/floorplan_swapped.tcl \
	    openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1
	grep -q 'port shot_in_valid is on the south edge' $(LOGS)/check_floorplan_bad.log
	grep -q 'is MX, planned R0' $(LOGS)/check_floorplan_bad.log
	grep -q 'database routes signals up to level' $(LOGS)/check_floorplan_bad.log
	grep -q 'net shot_in_valid is routed on TopMetal1' $(LOGS)/check_floorplan_bad.log
	grep -q 'FLOORPLAN FAIL' $(LOGS)/check_floorplan_bad.log

# placed layout and congestion pictures for the run records
images: $(PLACE_STAMP)
	@mkdir -p $(BUILD)/images
	PEC_ODB=$(BUILD)/placed.odb PEC_IMAGES=$(BUILD)/images openroad -no_init -exit -threads 8 flow/images.tcl > $(LOGS)/images.log 2>&1
	$(PYTHON) flow/images.py $(BUILD)/images runs/pec_placed.png runs/pec_congestion.png

# routed layout picture for the README, from the flow's own final report
routed-image: $(FINISH_STAMP)
	convert $(BUILD)/orfs/reports/ihp-sg13g2/pec/base/final_routing.webp.png -resize 900x -colors 64 runs/pec_routed.png

# scan shift through every chain at 40 ns, with its bad-input case
scan-shift: $(PLACE_STAMP)
	PEC_ODB=$(BUILD)/placed.odb scripts/scan_shift.sh
	! PEC_ODB=$(BUILD)/placed.odb PEC_EDIT=tests/cases/scan_tied_si.tcl PEC_SCAN_DIR=build/ver/scan_bad \
	    scripts/scan_shift.sh > $(LOGS)/scan_shift_bad.log 2>&1
	grep -q '^ *scan_out\[3\] .*FAIL$$' $(LOGS)/scan_shift_bad.log
	grep -q '^SCAN FAIL' $(LOGS)/scan_shift_bad.log

# no unknown control output after reset, with its bad-input case
xcheck:
	@mkdir -p $(LOGS)
	scripts/reset_xcheck.sh
	! PEC_EDIT=tests/cases/xcheck_lost_reset.sh PEC_XCHECK_DIR=build/ver/xcheck_bad \
	    scripts/reset_xcheck.sh > $(LOGS)/xcheck_bad.log 2>&1
	grep -q '^axil_bvalid *unknown' $(LOGS)/xcheck_bad.log
	grep -q '^XCHECK FAIL' $(LOGS)/xcheck_bad.log

# clock tree targets that sign-off does not judge, with the bad-input case
clock-check: $(CTS_STAMP)
	PEC_ODB=$(BUILD)/cts.odb openroad -no_init -exit -threads 2 scripts/clock_check.tcl
	! PEC_ODB=$(BUILD)/cts.odb PEC_EDIT=tests/cases/clock_late_sram.tcl \
	    openroad -no_init -exit -threads 2 scripts/clock_check.tcl > $(LOGS)/clock_check_bad.log 2>&1
	grep -q 'FAIL sb0.macro/A_CLK clocked' $(LOGS)/clock_check_bad.log
	grep -q '^CLOCK FAIL' $(LOGS)/clock_check_bad.log

# one-cycle deposit loop and 14-cycle update path, with a bad-input case
schedule:
	@mkdir -p $(LOGS)
	scripts/schedule_check.sh
	! PEC_SCHEDULE_ARGS=+update_cycles=13 PEC_SCHEDULE_DIR=build/ver/schedule_bad scripts/schedule_check.sh \
	    > $(LOGS)/schedule_bad.log 2>&1
	grep -q 'expected 13' $(LOGS)/schedule_bad.log
	grep -q '^SCHEDULE FAIL' $(LOGS)/schedule_bad.log

bench:
	signoff run signoff/pec.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/bench

tests:
	$(PYTHON) -m pytest -q tests

ci: bench tests early check-floorplan xcheck schedule scan-shift

# full sign-off of the routed block, then the checks that sign-off does not make
# the kit's extra DRC rules, which the full run leaves out as at a release
# (over 10,000 cells); more than four hours on this block
signoff-extra-drc: $(FINISH_STAMP)
	signoff run signoff/pec.toml -D build=$(BUILD) -D decks=extra -j $(SIGNOFF_JOBS) --only drc --out build/signoff/pec_extra_drc

signoff: $(FINISH_STAMP)
	status=0; \
	signoff run signoff/pec.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out build/signoff/pec || status=1; \
	PEC_ODB=$(BUILD)/final.odb PEC_SCAN_DIR=build/ver/scan_final scripts/scan_shift.sh || status=1; \
	PEC_ODB=$(BUILD)/final.odb openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl || status=1; \
	PEC_ODB=$(BUILD)/final.odb PEC_SPEF=build/signoff/pec/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit -threads 2 scripts/clock_check.tcl || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory xcheck schedule || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD) build/ci
