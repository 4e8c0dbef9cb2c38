# Reutlingen-PEC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/pec
SIGNOFF_JOBS ?= 8
# SIGNOFF_RECORD=--record makes the sign-off runs of make signoff write their
# figures to runs/signoff.csv (the record check is then not compared); run
# so by hand after a change that moves the figures, and commit the file. CI
# leaves it empty, since CI can't record.
SIGNOFF_RECORD ?=

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PEC_RTL ?= $(RTL)
export PEC_RTL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/orfs $(ORFS_JOBS)
RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/pec/base
VARIANT_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/pec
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
FLOORPLAN_KEY := $(call key,floorplan,placement,$(SYNTH_KEY),flow/pec_func.sdc flow/sdc_check.tcl flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/pdn.tcl flow/pdn_check.tcl flow/rc.tcl)
PLACE_KEY := $(call key,placement,clock tree,$(FLOORPLAN_KEY),flow/place.tcl flow/place_repair.tcl)
CI_PLACE_KEY := $(call key,placement,clock tree,$(FLOORPLAN_KEY),flow/place.tcl)
CTS_KEY := $(call key,clock tree,routing,$(PLACE_KEY),flow/macro_clocks.tcl flow/clock.tcl)
ROUTE_KEY := $(call key,routing,finishing,$(CTS_KEY),flow/route.tcl flow/grt_repair.tcl flow/antenna.tcl flow/fill.tcl flow/antenna_route.tcl)
FINISH_KEY := $(call key,finishing,end,$(ROUTE_KEY),)
POSTROUTE_KEY := $(shell { echo $(FINISH_KEY); cat flow/postroute_repair.tcl flow/postroute_clock.tcl flow/postroute_skew.tcl flow/postroute_split.tcl flow/postroute_route.tcl flow/pec_func.sdc flow/pec_shift.sdc; } | sha256sum | cut -c1-16)

SYNTH_STAMP = $(STAMPS)/synth-$(SYNTH_KEY)
FLOORPLAN_STAMP = $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
PLACE_STAMP = $(STAMPS)/place-$(PLACE_KEY)
CI_PLACE_STAMP = $(STAMPS)/ci_place-$(CI_PLACE_KEY)
CTS_STAMP = $(STAMPS)/cts-$(CTS_KEY)
ROUTE_STAMP = $(STAMPS)/route-$(ROUTE_KEY)
FINISH_STAMP = $(STAMPS)/finish-$(FINISH_KEY)
POSTROUTE_STAMP = $(STAMPS)/postroute-$(POSTROUTE_KEY)
CLOSE_KEY := $(shell { echo $(POSTROUTE_KEY); cat flow/postroute_close.tcl flow/postroute_route.tcl flow/pec_func.sdc; } | sha256sum | cut -c1-16)
CLOSE_STAMP = $(STAMPS)/close-$(CLOSE_KEY)
POSTROUTE_RESULTS = $(BUILD)/orfs/results/ihp-sg13g2/pec/postroute

.PHONY: synth floorplan place ci-place cts route finish final postroute early check-floorplan clock-check clock-window images routed-image signoff-extra-drc scan-shift scan-shift-chains scan-shift-bad xcheck schedule schedule-listed reserve-check bench tests ci ci-parts signoff clean eco-rtl eco-bench eco-delay eco-cones config-unit

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
ci-place: $(CI_PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
finish: $(FINISH_STAMP)
final: $(FINISH_STAMP)
postroute: $(CLOSE_STAMP)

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

# Placement for CI, as the flow variant ci: global placement with
# flow/place.tcl, then legalization of its result, without the repair that
# the place stage runs between them. The legalizer clears the cells that
# global placement leaves in the SRAM pin keep-outs. Metrics reports are
# skipped, since no check reads them.
CI_RESULTS = $(VARIANT_RESULTS)/ci

$(CI_PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/ci_place-*
	rm -rf $(CI_RESULTS) $(BUILD)/orfs/logs/ihp-sg13g2/pec/ci $(BUILD)/orfs/reports/ihp-sg13g2/pec/ci
	mkdir -p $(CI_RESULTS)
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CI_RESULTS)/
	{ $(ORFS) FLOW_VARIANT=ci SKIP_REPORT_METRICS=1 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  cp $(CI_RESULTS)/3_3_place_gp.odb $(CI_RESULTS)/3_4_place_resized.odb && \
	  $(ORFS) FLOW_VARIANT=ci SKIP_REPORT_METRICS=1 do-3_5_place_dp; } \
	  > $(LOGS)/ci_place.log 2>&1 || { tail -20 $(LOGS)/ci_place.log; exit 1; }
	cp $(CI_RESULTS)/3_5_place_dp.odb $(BUILD)/ci_placed.odb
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

# Repair after routing against sign-off's extraction, as the flow variant
# postroute. Each session times one mode (func, shift, then func again) and
# adds its changes to the lists that the route session reads. The second
# round starts from sign-off's extraction of the first round's result, since
# the first round timed its own changes on estimates.
#
# The same rounds repair each ECO revision. The stage (postroute, or
# eco_NAME below) names the flow variant and the folders, and
# postroute_*_STAGE give its database, its sign-off run, the key of the
# database that it starts from and its log.
postroute_repair = PEC_POSTROUTE_ROUND=$(1) PEC_MODE=$(2) PEC_MODE_SDC=flow/pec_$(2).sdc PEC_POSTROUTE_IN=$(3) PEC_POSTROUTE_OUT=$(4) \
  PEC_POSTROUTE_WORK=$(VARIANT_RESULTS)/$(6) PEC_SPEF_DIR=$(BUILD)/$(6)_parasitics_$(1)/parasitics \
  $(ORFS) FLOW_VARIANT=$(6) RUN_SCRIPT=flow/postroute_repair.tcl RUN_LOG_NAME_STEM=round$(1)_$(5) run

postroute_odb_postroute = $(BUILD)/postroute
postroute_signoff_postroute = signoff/pec.toml -D build=$(BUILD) -D stage=postroute
postroute_start_postroute = $(FINISH_KEY)
postroute_log_postroute = $(LOGS)/postroute.log
postroute_route_postroute = flow/postroute_route.tcl

# The first round's extraction is of the final database itself, and is kept
# while the finishing stage's key stays the same.
define postroute_round
	if [ $(1) != 1 ] || [ "$$(cat $(BUILD)/$(2)_parasitics_1/final_key 2>/dev/null)" != $(postroute_start_$(2)) ]; then \
	  signoff run $(postroute_signoff_$(2)) -j $(SIGNOFF_JOBS) --only parasitics \
	    --out $(BUILD)/$(2)_parasitics_$(1) > $(LOGS)/$(2)_parasitics_$(1).log && \
	  echo $(postroute_start_$(2)) > $(BUILD)/$(2)_parasitics_$(1)/final_key; \
	fi
	rm -f $(VARIANT_RESULTS)/$(2)/instances $(VARIANT_RESULTS)/$(2)/nets
	touch $(VARIANT_RESULTS)/$(2)/instances
	{ $(call postroute_repair,$(1),func,$(postroute_odb_$(2)).odb,$(VARIANT_RESULTS)/$(2)/round$(1)_func.odb,func,$(2)) && \
	  $(call postroute_repair,$(1),shift,$(VARIANT_RESULTS)/$(2)/round$(1)_func.odb,$(VARIANT_RESULTS)/$(2)/round$(1)_shift.odb,shift,$(2)) && \
	  $(call postroute_repair,$(1),func,$(VARIANT_RESULTS)/$(2)/round$(1)_shift.odb,$(VARIANT_RESULTS)/$(2)/round$(1)_edit.odb,func_again,$(2)); } \
	  >> $(postroute_log_$(2)) 2>&1 || { tail -20 $(postroute_log_$(2)); exit 1; }
	if [ -s $(VARIANT_RESULTS)/$(2)/instances ]; then \
	  { PEC_POSTROUTE_IN=$(VARIANT_RESULTS)/$(2)/round$(1)_edit.odb PEC_POSTROUTE_WORK=$(VARIANT_RESULTS)/$(2) \
	      $(ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(postroute_route_$(2)) RUN_LOG_NAME_STEM=round$(1)_route run && \
	    $(ORFS) FLOW_VARIANT=$(2) do-6_report do-gds; } >> $(postroute_log_$(2)) 2>&1 || { tail -20 $(postroute_log_$(2)); exit 1; }; \
	fi
	if [ -s $(VARIANT_RESULTS)/$(2)/instances ]; then \
	  cp $(VARIANT_RESULTS)/$(2)/6_final.odb $(postroute_odb_$(2)).odb; \
	  cp $(VARIANT_RESULTS)/$(2)/6_final.gds $(postroute_odb_$(2)).gds; \
	fi
endef

# The closing round of the base (flow/postroute_repair.tcl,
# PEC_POSTROUTE_LAUNCH): on sign-off's extraction of round 2's result, a
# functional session that moves the clock pins of the registers that launch
# the setup misses, then the shift session and the route.
define postroute_launch
	signoff run $(postroute_signoff_$(2)) -j $(SIGNOFF_JOBS) --only parasitics \
	  --out $(BUILD)/$(2)_parasitics_$(1) > $(LOGS)/$(2)_parasitics_$(1).log
	rm -f $(VARIANT_RESULTS)/$(2)/instances $(VARIANT_RESULTS)/$(2)/nets
	touch $(VARIANT_RESULTS)/$(2)/instances
	{ PEC_POSTROUTE_LAUNCH=1 $(call postroute_repair,$(1),func,$(postroute_odb_$(2)).odb,$(VARIANT_RESULTS)/$(2)/round$(1)_launch.odb,launch,$(2)) && \
	  $(call postroute_repair,$(1),shift,$(VARIANT_RESULTS)/$(2)/round$(1)_launch.odb,$(VARIANT_RESULTS)/$(2)/round$(1)_edit.odb,shift,$(2)); } \
	  >> $(postroute_log_$(2)) 2>&1 || { tail -20 $(postroute_log_$(2)); exit 1; }
	if [ -s $(VARIANT_RESULTS)/$(2)/instances ]; then \
	  { PEC_POSTROUTE_IN=$(VARIANT_RESULTS)/$(2)/round$(1)_edit.odb PEC_POSTROUTE_WORK=$(VARIANT_RESULTS)/$(2) \
	      $(ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=flow/postroute_route.tcl RUN_LOG_NAME_STEM=round$(1)_route run && \
	    $(ORFS) FLOW_VARIANT=$(2) do-6_report do-gds; } >> $(postroute_log_$(2)) 2>&1 || { tail -20 $(postroute_log_$(2)); exit 1; }; \
	  cp $(VARIANT_RESULTS)/$(2)/6_final.odb $(postroute_odb_$(2)).odb; \
	  cp $(VARIANT_RESULTS)/$(2)/6_final.gds $(postroute_odb_$(2)).gds; \
	fi
endef

# Each round keeps its result (postroute_r1.odb, postroute_r2.odb) under a
# stamp of its own, so a run that is stopped starts again at the round that
# did not end; the three rounds take about 2.5 hours.
POSTROUTE_R1_STAMP = $(STAMPS)/postroute_r1-$(POSTROUTE_KEY)
POSTROUTE_R2_STAMP = $(STAMPS)/postroute_r2-$(POSTROUTE_KEY)

$(POSTROUTE_R1_STAMP): $(FINISH_STAMP)
	rm -f $(STAMPS)/postroute-* $(STAMPS)/postroute_r1-* $(STAMPS)/postroute_r2-*
	rm -rf $(POSTROUTE_RESULTS) $(BUILD)/orfs/logs/ihp-sg13g2/pec/postroute $(BUILD)/orfs/reports/ihp-sg13g2/pec/postroute
	rm -rf $(BUILD)/postroute_parasitics_2 $(BUILD)/postroute_parasitics_3 $(LOGS)/postroute.log
	mkdir -p $(POSTROUTE_RESULTS)
	cp $(RESULTS)/6_final.sdc $(POSTROUTE_RESULTS)/postroute_in.sdc
	cp $(RESULTS)/6_final.odb $(BUILD)/postroute.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/postroute.gds
	$(call postroute_round,1,postroute)
	cp $(BUILD)/postroute.odb $(BUILD)/postroute_r1.odb
	cp $(BUILD)/postroute.gds $(BUILD)/postroute_r1.gds
	touch $@

$(POSTROUTE_R2_STAMP): $(POSTROUTE_R1_STAMP)
	rm -f $(STAMPS)/postroute-* $(STAMPS)/postroute_r2-*
	rm -rf $(BUILD)/postroute_parasitics_2 $(BUILD)/postroute_parasitics_3
	cp $(BUILD)/postroute_r1.odb $(BUILD)/postroute.odb
	cp $(BUILD)/postroute_r1.gds $(BUILD)/postroute.gds
	$(call postroute_round,2,postroute)
	cp $(BUILD)/postroute.odb $(BUILD)/postroute_r2.odb
	cp $(BUILD)/postroute.gds $(BUILD)/postroute_r2.gds
	touch $@

$(POSTROUTE_STAMP): $(POSTROUTE_R2_STAMP)
	rm -f $(STAMPS)/postroute-*
	rm -rf $(BUILD)/postroute_parasitics_3
	cp $(BUILD)/postroute_r2.odb $(BUILD)/postroute.odb
	cp $(BUILD)/postroute_r2.gds $(BUILD)/postroute.gds
	$(call postroute_launch,3,postroute)
	cp $(BUILD)/postroute.odb $(BUILD)/rounds.odb
	cp $(BUILD)/postroute.gds $(BUILD)/rounds.gds
	touch $@

# Closing repair of the base (flow/postroute_close.tcl) on sign-off's
# extraction of the rounds' result, kept as rounds.odb: cells on the paths
# within 0.03 ns of a setup miss are sized up, and nothing else changes.
# The rounds on RTL 3144495 ended at -0.0019 ns at sign-off, on one path
# from sb_select (run pec_rounds). Its result is the base, postroute.odb.
CLOSE_RESULTS = $(VARIANT_RESULTS)/close

$(CLOSE_STAMP): $(POSTROUTE_STAMP)
	rm -f $(STAMPS)/close-*
	rm -rf $(CLOSE_RESULTS) $(BUILD)/orfs/logs/ihp-sg13g2/pec/close $(BUILD)/orfs/reports/ihp-sg13g2/pec/close
	rm -rf $(BUILD)/close_parasitics $(LOGS)/close.log
	mkdir -p $(CLOSE_RESULTS)
	cp $(POSTROUTE_RESULTS)/postroute_in.sdc $(CLOSE_RESULTS)/postroute_in.sdc
	signoff run signoff/pec.toml -D build=$(BUILD) -D stage=rounds -j $(SIGNOFF_JOBS) --only parasitics \
	  --out $(BUILD)/close_parasitics > $(LOGS)/close_parasitics.log
	{ PEC_MODE_SDC=flow/pec_func.sdc PEC_POSTROUTE_IN=$(BUILD)/rounds.odb PEC_POSTROUTE_OUT=$(CLOSE_RESULTS)/close_edit.odb \
	    PEC_POSTROUTE_WORK=$(CLOSE_RESULTS) PEC_SPEF_DIR=$(BUILD)/close_parasitics/parasitics \
	    $(ORFS) FLOW_VARIANT=close RUN_SCRIPT=flow/postroute_close.tcl RUN_LOG_NAME_STEM=close run; } \
	  >> $(LOGS)/close.log 2>&1 || { tail -20 $(LOGS)/close.log; exit 1; }
	if [ -s $(CLOSE_RESULTS)/instances ]; then \
	  { PEC_POSTROUTE_IN=$(CLOSE_RESULTS)/close_edit.odb PEC_POSTROUTE_WORK=$(CLOSE_RESULTS) \
	      $(ORFS) FLOW_VARIANT=close RUN_SCRIPT=flow/postroute_route.tcl RUN_LOG_NAME_STEM=close_route run && \
	    $(ORFS) FLOW_VARIANT=close do-6_report do-gds; } >> $(LOGS)/close.log 2>&1 || { tail -20 $(LOGS)/close.log; exit 1; }; \
	  cp $(CLOSE_RESULTS)/6_final.odb $(BUILD)/postroute.odb; \
	  cp $(CLOSE_RESULTS)/6_final.gds $(BUILD)/postroute.gds; \
	else \
	  cp $(BUILD)/rounds.odb $(BUILD)/postroute.odb; \
	  cp $(BUILD)/rounds.gds $(BUILD)/postroute.gds; \
	fi
	touch $@

# constraints and taps on the CI placement
early: $(CI_PLACE_STAMP)
	signoff run signoff/pec.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/ci_placed.odb --out build/ci/early

# floorplan and scan targets, and the check's own bad-input case, on
# the CI placement
check-floorplan: $(CI_PLACE_STAMP)
	PEC_ODB=$(BUILD)/ci_placed.odb openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl
	! PEC_ODB=$(BUILD)/ci_placed.odb PEC_EDIT=tests/cases/floorplan_swapped.tcl \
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

# routed layout picture of the base for the README, from the close stage's final report
routed-image: $(CLOSE_STAMP)
	convert $(BUILD)/orfs/reports/ihp-sg13g2/pec/close/final_routing.webp.png -resize 900x -colors 64 runs/pec_routed.png

# scan shift through every chain at 40 ns on the CI placement, with its
# bad-input case beside it
scan-shift: scan-shift-chains scan-shift-bad

scan-shift-chains: $(CI_PLACE_STAMP)
	PEC_ODB=$(BUILD)/ci_placed.odb scripts/scan_shift.sh

scan-shift-bad: $(CI_PLACE_STAMP)
	! PEC_ODB=$(BUILD)/ci_placed.odb PEC_EDIT=tests/cases/scan_tied_si.tcl PEC_SCAN_DIR=build/ver/scan_bad \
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

# one-cycle deposit loop and update path of at most 14 cycles, with a
# bad-input case
schedule:
	@mkdir -p $(LOGS)
	scripts/schedule_check.sh
	! PEC_SCHEDULE_ARGS=+update_cycles=13 PEC_SCHEDULE_DIR=build/ver/schedule_bad scripts/schedule_check.sh \
	    > $(LOGS)/schedule_bad.log 2>&1
	grep -q 'at most 13, ' $(LOGS)/schedule_bad.log
	grep -q '^SCHEDULE FAIL' $(LOGS)/schedule_bad.log

# ECO revisions: each patch of eco/ on a fresh copy of the sources, with the
# copy's case files written again by its own model
ECO_NAMES := rounding clamp
ECO_RTL := build/eco_rtl

eco-rtl:
	@mkdir -p $(ECO_RTL)
	for name in $(ECO_NAMES); do \
	  rm -rf $(ECO_RTL)/$$name; \
	  mkdir -p $(ECO_RTL)/$$name/tests; \
	  cp -r rtl model tb doc design.json $(ECO_RTL)/$$name/; \
	  cp -r tests/test_model.py tests/cases $(ECO_RTL)/$$name/tests/; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_RTL)/$$name < eco/$$name.patch; \
	  $(PYTHON) $(ECO_RTL)/$$name/model/gen_cases.py --quiet; \
	done

# bench runs on the unpatched RTL and on each copy with its own run, the
# copies' model tests and the clamp's configuration unit bench; each new run
# must fail on the unpatched RTL
eco-bench: eco-rtl
	eco/bench.sh . $(ECO_RTL)/bench/base
	for name in $(ECO_NAMES); do \
	  eco/bench.sh $(ECO_RTL)/$$name $(ECO_RTL)/bench/$$name +test=$$name; \
	  (cd $(ECO_RTL)/$$name && $(PYTHON) -m pytest -q -p no:cacheprovider tests); \
	done
	cd $(ECO_RTL)/clamp && CONFIG_SEEDS=1 tb/unit/run_config.sh > ../bench/clamp_config.log 2>&1
	for name in $(ECO_NAMES); do \
	  ! PEC_BENCH_RTL=. PEC_BENCH_LISTED=0 eco/bench.sh $(ECO_RTL)/$$name $(ECO_RTL)/bench/$${name}_bad \
	      +test=$$name > $(ECO_RTL)/bench/$${name}_bad.log 2>&1; \
	  grep -q "^test=$$name *FAIL" $(ECO_RTL)/bench/$${name}_bad.log; \
	done
	grep -q 'rounding probe .* truncation gives' $(ECO_RTL)/bench/rounding_bad/test=rounding.log
	grep -q 'expected CLAMP 1' $(ECO_RTL)/bench/clamp_bad/test=clamp.log

# delay that each ECO adds to its output stage, with the bad-input case
eco-delay: eco-rtl
	scripts/eco_delay.sh
	! PEC_DELAY_DIR=$(ECO_RTL)/delay_bad PEC_EDIT=tests/cases/eco_delay_slow.patch scripts/eco_delay.sh \
	    > $(ECO_RTL)/delay_bad.log 2>&1
	grep -q '^rounding .*FAIL$$' $(ECO_RTL)/delay_bad.log
	grep -q '^ECO DELAY FAIL' $(ECO_RTL)/delay_bad.log

# Flops that the two syntheses keep under other names must read as the same
# source, while a flop whose function changed stays a new one.
eco-cones:
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/eco_cones.py $(ECO_LIBERTY) tests/cases/eco_cones_base.v tests/cases/eco_cones_renamed.v \
	  eco_ 2> $(LOGS)/eco_cones_renamed.log > /dev/null
	grep -q '^changed register, gate and port inputs: 0$$' $(LOGS)/eco_cones_renamed.log
	grep -q '^registers added: 0, removed: 0$$' $(LOGS)/eco_cones_renamed.log
	$(PYTHON) scripts/eco_cones.py $(ECO_LIBERTY) tests/cases/eco_cones_base.v tests/cases/eco_cones_changed.v \
	  eco_ 2> $(LOGS)/eco_cones_changed.log > /dev/null
	grep -q '^registers added: 2, removed: 1$$' $(LOGS)/eco_cones_changed.log
	grep -q '^  - count_a' $(LOGS)/eco_cones_changed.log
	grep -q '^  table_b.* = table_a' $(LOGS)/eco_cones_changed.log
	$(PYTHON) scripts/eco_cones.py $(ECO_LIBERTY) tests/cases/eco_cones_toggle_base.v tests/cases/eco_cones_toggle.v \
	  eco_ 2> $(LOGS)/eco_cones_toggle.log > $(LOGS)/eco_cones_toggle.tcl
	grep -q '^  sg13g2_o21ai_1 *1$$' $(LOGS)/eco_cones_toggle.log
	grep -q '^connect eco_[0-9]* B1 {net eco_' $(LOGS)/eco_cones_toggle.tcl

# ECO revisions on the routed base database. Each copy of eco-rtl is
# synthesized with the flow's settings, flow/eco_patch.tcl copies the cones
# of its changed registers into the base and routes them, and the revision
# is judged by signoff/pec_NAME.toml. The base is the stage BASE_STAGE: the
# post-route database that sign-off judges. With final as the default, a
# views-rounding run on build p17 that left it out began to rebuild the
# revision from the finishing stage.
BASE_STAGE ?= postroute
ECO_BASE_STAMP = $(if $(filter postroute,$(BASE_STAGE)),$(CLOSE_STAMP),$(FINISH_STAMP))
ECO_RTL_KEY := $(shell { echo $(SYNTH_KEY); cat eco/*.patch; } | sha256sum | cut -c1-16)

# The copies also hold the bench, model, documents and case files, so their
# stamp follows those too. The revisions' synthesis follows only the RTL and
# the patches (ECO_RTL_KEY), and waits for the copies without being redone
# by them.
ECO_COPY_KEY := $(shell { echo $(ECO_RTL_KEY); cat design.json tests/test_model.py; \
  find model tb doc tests/cases -type f | LC_ALL=C sort | xargs cat; } | sha256sum | cut -c1-16)
ECO_RTL_STAMP = $(STAMPS)/eco_rtl-$(ECO_COPY_KEY)
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_RTL_STAMP):
	@mkdir -p $(STAMPS) $(LOGS)
	rm -f $(STAMPS)/eco_rtl-*
	$(MAKE) --no-print-directory eco-rtl > $(LOGS)/eco_rtl.log 2>&1 || { tail -20 $(LOGS)/eco_rtl.log; exit 1; }
	touch $@

# The base cells that an ECO changes, for the [frozen] table of its sign-off:
# new flops (on base clock leaves), removed cells and moved cells, but not
# diodes, which frozen does not count. A cell resized in place is no change
# of placement to frozen, which fails on an exception that matches nothing.
eco_frozen = { echo '\# base cells changed by the ECO, from $(1)'; echo '[frozen]'; echo 'except = ['; \
  awk '$$1 == "added" && $$3 ~ /sdf/ || $$1 == "removed" && $$2 !~ /^ANTENNA_/ || $$1 == "moved" { gsub(/\\/, "", $$2); print "  \"" $$2 "\"," }' $(1); \
  echo ']'; }

define eco_revision
ECO_SYNTH_KEY_$(1) := $$(shell { echo $$(ECO_RTL_KEY) $(1); $$(call section,design,floorplan); cat scripts/eco_design.py; } | sha256sum | cut -c1-16)
ECO_SYNTH_STAMP_$(1) = $$(STAMPS)/eco_$(1)_synth-$$(ECO_SYNTH_KEY_$(1))
ECO_ROUTE_KEY_$(1) = $$(shell { echo $$(ECO_SYNTH_KEY_$(1)) $$(notdir $$(ECO_BASE_STAMP)) $$(BASE_STAGE); \
  cat flow/eco_patch.tcl flow/eco_shift.tcl flow/pec_func.sdc flow/pec_shift.sdc flow/eco_route.tcl flow/antenna_names.tcl flow/antenna_route.tcl \
    scripts/eco_cones.py; } | sha256sum | cut -c1-16)
ECO_ROUTE_STAMP_$(1) = $$(STAMPS)/eco_$(1)_route-$$(ECO_ROUTE_KEY_$(1))
ECO_KEY_$(1) = $$(shell { echo $$(ECO_ROUTE_KEY_$(1)); \
  cat flow/postroute_repair.tcl flow/postroute_split.tcl flow/postroute_route.tcl flow/eco_postroute_route.tcl flow/eco_repair_bounds.tcl \
    flow/eco_count.tcl; } \
  | sha256sum | cut -c1-16)
ECO_STAMP_$(1) = $$(STAMPS)/eco_$(1)-$$(ECO_KEY_$(1))
ECO_RESULTS_$(1) = $$(BUILD)/orfs/results/ihp-sg13g2/pec/eco_$(1)

# patched copy through the flow's synthesis
$$(ECO_SYNTH_STAMP_$(1)): | $$(ECO_RTL_STAMP)
	rm -f $$(STAMPS)/eco_$(1)_synth-*
	$$(ORFS) FLOW_VARIANT=eco_$(1) clean_synth
	PEC_RTL="$$(addprefix $$(ECO_RTL)/$(1)/,$$(RTL))" $$(ORFS) FLOW_VARIANT=eco_$(1) do-yosys-canonicalize do-yosys \
	  > $$(LOGS)/eco_$(1)_synth.log 2>&1 || { tail -20 $$(LOGS)/eco_$(1)_synth.log; exit 1; }
	cp $$(ECO_RESULTS_$(1))/1_2_yosys.v $$(BUILD)/pec_$(1)_synth.v
	touch $$@

# cones into the base, then placement, routing, antennas, fill and GDS
$$(ECO_ROUTE_STAMP_$(1)): $$(ECO_SYNTH_STAMP_$(1)) $$(ECO_BASE_STAMP)
	rm -f $$(STAMPS)/eco_$(1)_route-* $$(STAMPS)/eco_$(1)-*
	rm -rf $$(ECO_RESULTS_$(1))/6_* $$(ECO_RESULTS_$(1))/eco_*
	cp $$(BUILD)/$$(BASE_STAGE).odb $$(ECO_RESULTS_$(1))/eco_in.odb
	cp $$(RESULTS)/6_final.sdc $$(ECO_RESULTS_$(1))/eco_in.sdc
	$$(PYTHON) scripts/eco_cones.py $$(ECO_LIBERTY) $$(BUILD)/synth.v $$(BUILD)/pec_$(1)_synth.v eco_$(1)_ \
	  > $$(ECO_RESULTS_$(1))/eco_cones.tcl 2> $$(LOGS)/eco_$(1)_cones.log || { cat $$(LOGS)/eco_$(1)_cones.log; exit 1; }
	cat $$(LOGS)/eco_$(1)_cones.log
	{ PEC_ECO_NAME=$(1) $$(ORFS) FLOW_VARIANT=eco_$(1) RUN_SCRIPT=flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch run && \
	  $$(ORFS) FLOW_VARIANT=eco_$(1) RUN_SCRIPT=flow/eco_shift.tcl RUN_LOG_NAME_STEM=eco_shift run && \
	  $$(ORFS) FLOW_VARIANT=eco_$(1) RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run && \
	  $$(ORFS) FLOW_VARIANT=eco_$(1) do-gds; } > $$(LOGS)/eco_$(1).log 2>&1 || { tail -20 $$(LOGS)/eco_$(1).log; exit 1; }
	cp $$(ECO_RESULTS_$(1))/6_final.odb $$(ECO_RESULTS_$(1))/eco_routed.odb
	cp $$(ECO_RESULTS_$(1))/6_final.gds $$(ECO_RESULTS_$(1))/eco_routed.gds
	$$(call eco_frozen,$$(ECO_RESULTS_$(1))/eco_instances.txt) > $$(BUILD)/pec_$(1)_frozen.toml
	touch $$@

# Repair after routing, in the rounds of the base's post-route stage, on the
# revision's own extraction, which reads the revision's sign-off design file
# (order only: a newer file does not redo the stage). Without it the clamp's
# round 2 on build p17 stopped in its extraction. The sessions keep the base's clock tree and
# leave out the late-change reserve, and flow/eco_repair_bounds.tcl holds
# every base cell, so that only the revision's cells are sized and buffered.
# The changes are then counted against the base database, cells that the
# repair moved or removed join the [frozen] exceptions, and the stage fails
# above 300 added or moved cells.
postroute_odb_eco_$(1) = $$(BUILD)/pec_$(1)
postroute_signoff_eco_$(1) = signoff/pec_$(1).toml -D build=$$(BUILD) -D base=$$(BASE_STAGE)
postroute_start_eco_$(1) = $$(ECO_ROUTE_KEY_$(1))
postroute_log_eco_$(1) = $$(LOGS)/eco_$(1)_postroute.log
postroute_route_eco_$(1) = flow/eco_postroute_route.tcl

$$(ECO_STAMP_$(1)): private export PEC_POSTROUTE_REVISION = 1
$$(ECO_STAMP_$(1)): private export PEC_REVISION_REPAIR_TCL = flow/eco_repair_bounds.tcl
$$(ECO_STAMP_$(1)): $$(ECO_ROUTE_STAMP_$(1)) | $$(BUILD)/pec_$(1)_signoff.json
	rm -f $$(STAMPS)/eco_$(1)-*
	rm -rf $$(ECO_RESULTS_$(1))/round* $$(ECO_RESULTS_$(1))/6_* $$(ECO_RESULTS_$(1))/instances $$(ECO_RESULTS_$(1))/nets
	rm -f $$(ECO_RESULTS_$(1))/eco_base_instances.txt
	rm -rf $$(BUILD)/orfs/logs/ihp-sg13g2/pec/eco_$(1)/round* $$(BUILD)/eco_$(1)_parasitics_2 $$(LOGS)/eco_$(1)_postroute.log
	cp $$(ECO_RESULTS_$(1))/eco_in.sdc $$(ECO_RESULTS_$(1))/postroute_in.sdc
	cp $$(ECO_RESULTS_$(1))/eco_routed.odb $$(BUILD)/pec_$(1).odb
	cp $$(ECO_RESULTS_$(1))/eco_routed.gds $$(BUILD)/pec_$(1).gds
	$$(call postroute_round,1,eco_$(1))
	$$(call postroute_round,2,eco_$(1))
	status=0; \
	PEC_ECO_START=$$(ECO_RESULTS_$(1))/eco_in.odb PEC_ECO_FINAL=$$(BUILD)/pec_$(1).odb PEC_ECO_CHANGES=$$(ECO_RESULTS_$(1))/eco_changes.txt \
	  openroad -no_init -exit -threads 1 flow/eco_count.tcl > $$(LOGS)/eco_$(1)_count.log 2>&1 || status=1; \
	grep FLW $$(LOGS)/eco_$(1)_count.log || true; \
	$$(call eco_frozen,$$(ECO_RESULTS_$(1))/eco_changes.txt) > $$(BUILD)/pec_$(1)_frozen.toml; \
	exit $$$$status
	touch $$@

eco-$(1): $$(ECO_STAMP_$(1))

# The revision's design description for sign-off: every bench run reads the
# copy's own case files (+cases, tb/pec_tb.sv), since sign-off runs the
# bench from the project's root, where tests/cases holds the base's. Run
# pec_rounding_p17 failed 10 of 16 bench items on the base's files.
$$(BUILD)/pec_$(1)_signoff.json: $$(ECO_RTL_STAMP)
	$$(PYTHON) scripts/eco_design.py $$(ECO_RTL)/$(1) +test=$(1) > $$(BUILD)/pec_$(1).json
	$$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"]["plusargs"] = [run + " +cases=" + sys.argv[2] for run in d["bench"]["plusargs"]]; \
	  json.dump(d, sys.stdout, indent=2)' $$(BUILD)/pec_$(1).json $(1) > $$@

# sign-off of the revision, then the own checks of its database
signoff-eco-$(1): $$(ECO_STAMP_$(1)) $$(BUILD)/pec_$(1)_signoff.json
	status=0; \
	signoff run signoff/pec_$(1).toml -D build=$$(BUILD) -D base=$$(BASE_STAGE) -j $$(SIGNOFF_JOBS) $$(SIGNOFF_RECORD) --out build/signoff/pec_$(1) || status=1; \
	PEC_ODB=$$(BUILD)/pec_$(1).odb PEC_SCAN_DIR=build/ver/scan_$(1) scripts/scan_shift.sh || status=1; \
	PEC_ODB=$$(BUILD)/pec_$(1).odb openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl || status=1; \
	PEC_ODB=$$(BUILD)/pec_$(1).odb PEC_SPEF=build/signoff/pec_$(1)/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit -threads 2 scripts/clock_check.tcl || status=1; \
	$$(call clock_window,$$(BUILD)/pec_$(1).odb,build/signoff/pec_$(1)/parasitics,build/ver/window_$(1),$$(CLOCK_WINDOW)) || status=1; \
	exit $$$$status
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_revision,$(name))))

.PHONY: $(addprefix eco-,$(ECO_NAMES)) $(addprefix signoff-eco-,$(ECO_NAMES)) signoff-eco
signoff-eco: $(addprefix signoff-eco-,$(ECO_NAMES))

# Hand-off views of the base (the post-route database that sign-off judges)
# and of each revision, in $(BUILD)/views/NAME. Sign-off extracts each
# database at every corner, and its SPEF files serve as views and for the
# timing models. Each Liberty view is written in an OpenROAD session with
# that corner alone loaded, from the functional constraints without
# set_driving_cell, because write_timing_model adds an input's driving cell
# to every arc from it. The mode SDC views are written as read, at the slow
# corner, and each is read back on the written netlist, which must give the
# database's worst slack. scripts/views_check.py then holds the views against
# each other.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

view_session = PEC_VIEW_ODB=$(2) PEC_VIEW_CORNER=$(3) PEC_VIEW_MODE=$(4) PEC_VIEW_SDC=$(5) PEC_VIEWS="$(6)" \
  PEC_VIEW_SPEF=$(BUILD)/views/$(1)/pec_$(3).spef PEC_VIEW_DIR=$(BUILD)/views/$(1) \
  $(ORFS) FLOW_VARIANT=views_$(1) NUM_CORES=2 RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=$(7) run

# name, database and GDS, stamp of the database, sign-off configuration and its defines
define views_of
VIEWS_PARASITICS_KEY_$(1) = $$(shell echo $$(notdir $(4)) | sha256sum | cut -c1-16)
VIEWS_PARASITICS_STAMP_$(1) = $$(STAMPS)/views_$(1)_parasitics-$$(VIEWS_PARASITICS_KEY_$(1))
VIEWS_KEY_$(1) = $$(call key,corners and macro views,synthesis,$$(VIEWS_PARASITICS_KEY_$(1)),flow/views.tcl flow/pec_func.sdc flow/pec_shift.sdc scripts/lef_check.py scripts/views_check.py)
VIEWS_STAMP_$(1) = $$(STAMPS)/views_$(1)-$$(VIEWS_KEY_$(1))
VIEWS_WORK_$(1) = $$(BUILD)/orfs/results/ihp-sg13g2/pec/views_$(1)

$$(VIEWS_PARASITICS_STAMP_$(1)): $(4)
	rm -f $$(STAMPS)/views_$(1)_parasitics-*
	signoff run $(5) -D build=$$(BUILD) $(6) -j $$(SIGNOFF_JOBS) --only parasitics \
	  --out $$(BUILD)/views_parasitics_$(1) > $$(LOGS)/views_$(1)_parasitics.log
	touch $$@

$$(VIEWS_STAMP_$(1)): $$(VIEWS_PARASITICS_STAMP_$(1))
	rm -f $$(STAMPS)/views_$(1)-*
	rm -rf $$(BUILD)/views/$(1) $$(VIEWS_WORK_$(1))
	mkdir -p $$(BUILD)/views/$(1) $$(VIEWS_WORK_$(1))
	cp $(3) $$(BUILD)/views/$(1)/pec.gds
	for corner in $$(VIEW_CORNERS); do \
	  cp $$(BUILD)/views_parasitics_$(1)/parasitics/$$$$corner.spef $$(BUILD)/views/$(1)/pec_$$$$corner.spef; \
	done
	sed '/^set_driving_cell /d' flow/pec_func.sdc > $$(VIEWS_WORK_$(1))/pec_model.sdc
	! grep -q set_driving_cell $$(VIEWS_WORK_$(1))/pec_model.sdc
	for corner in $$(VIEW_CORNERS); do \
	  $$(call view_session,$(1),$(2),$$$$corner,func,$$(VIEWS_WORK_$(1))/pec_model.sdc,liberty,liberty_$$$$corner) \
	    > $$(LOGS)/views_$(1)_$$$$corner.log 2>&1 || { tail -20 $$(LOGS)/views_$(1)_$$$$corner.log; exit 1; }; \
	done
	$$(call view_session,$(1),$(2),slow_1p08V_125C,func,flow/pec_func.sdc,sdc lef verilog,func) \
	  > $$(LOGS)/views_$(1)_func.log 2>&1 || { tail -20 $$(LOGS)/views_$(1)_func.log; exit 1; }
	$$(PYTHON) scripts/lef_check.py $$(BUILD)/views/$(1)/pec.lef $$(BUILD)/views/$(1)/pec.v \
	  > $$(LOGS)/views_$(1)_lef.log || { tail -20 $$(LOGS)/views_$(1)_lef.log; exit 1; }
	$$(call view_session,$(1),$(2),slow_1p08V_125C,shift,flow/pec_shift.sdc,sdc,shift) \
	  > $$(LOGS)/views_$(1)_shift.log 2>&1 || { tail -20 $$(LOGS)/views_$(1)_shift.log; exit 1; }
	for mode in func shift; do \
	  $$(call view_session,$(1),$(2),slow_1p08V_125C,$$$$mode,$$(BUILD)/views/$(1)/pec_$$$$mode.sdc,readback,readback_$$$$mode) \
	    > $$(LOGS)/views_$(1)_readback_$$$$mode.log 2>&1 || { tail -20 $$(LOGS)/views_$(1)_readback_$$$$mode.log; exit 1; }; \
	  if grep -v STA-1062 $$(LOGS)/views_$(1)_readback_$$$$mode.log | grep -E '\[(WARNING|ERROR)'; then exit 1; fi; \
	  diff <(grep '^worst slack' $$(LOGS)/views_$(1)_$$$$mode.log) <(grep '^worst slack' $$(LOGS)/views_$(1)_readback_$$$$mode.log); \
	done
	$$(PYTHON) scripts/views_check.py $$(BUILD)/views/$(1) --corners $$(VIEW_CORNERS) --modes func shift \
	  > $$(LOGS)/views_$(1)_check.log || { tail -20 $$(LOGS)/views_$(1)_check.log; exit 1; }
	ls -l $$(BUILD)/views/$(1)
	touch $$@
endef
$(eval $(call views_of,base,$(BUILD)/postroute.odb,$(BUILD)/postroute.gds,$(CLOSE_STAMP),signoff/pec.toml,-D stage=postroute))
$(foreach name,$(ECO_NAMES),$(eval $(call views_of,$(name),$(BUILD)/pec_$(name).odb,$(BUILD)/pec_$(name).gds,$(ECO_STAMP_$(name)),signoff/pec_$(name).toml,-D base=$(BASE_STAGE))))

.PHONY: views $(addprefix views-,$(ECO_NAMES)) lef-check views-check
views: $(VIEWS_STAMP_base)
$(foreach name,$(ECO_NAMES),$(eval views-$(name): $(VIEWS_STAMP_$(name))))

# abstract check
# The bad case is the base abstract with the writer's TopMetal2 cover put
# back over the supply straps, which the check must fail.
LEF_CHECK_DIR = $(BUILD)/lef_check
lef-check:
	@mkdir -p $(LEF_CHECK_DIR)
	$(PYTHON) scripts/lef_check.py $(BUILD)/views/base/pec.lef $(BUILD)/views/base/pec.v
	sed '/^  OBS$$/a\    LAYER TopMetal2 ;\n     RECT  0 0 4232.16 1421.28 ;' $(BUILD)/views/base/pec.lef > $(LEF_CHECK_DIR)/strap_cover.lef
	! $(PYTHON) scripts/lef_check.py $(LEF_CHECK_DIR)/strap_cover.lef $(BUILD)/views/base/pec.v > $(LEF_CHECK_DIR)/strap_cover.log
	grep -q '^VDD: supply pin shape TopMetal2 31.68 ' $(LEF_CHECK_DIR)/strap_cover.log
	grep -q '^LEF FAIL$$' $(LEF_CHECK_DIR)/strap_cover.log
	tail -1 $(LEF_CHECK_DIR)/strap_cover.log

# views check
# Two bad cases, which the check must fail on their delays: the fast model
# copied over the slow one, and a fast model that carries the slow corner's
# cell, as one written with several corners loaded would.
VIEWS_CHECK_DIR = $(BUILD)/views_check
views_check = $(PYTHON) scripts/views_check.py $(1) --corners $(VIEW_CORNERS) --modes func shift
views-check:
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)/fast_copy $(VIEWS_CHECK_DIR)/slow_cell
	$(call views_check,$(BUILD)/views/base)
	ln -s $(abspath $(BUILD)/views/base)/* $(VIEWS_CHECK_DIR)/fast_copy/
	ln -s $(abspath $(BUILD)/views/base)/* $(VIEWS_CHECK_DIR)/slow_cell/
	rm $(VIEWS_CHECK_DIR)/fast_copy/pec_slow_1p08V_125C.lib $(VIEWS_CHECK_DIR)/slow_cell/pec_fast_1p32V_m40C.lib
	cp $(BUILD)/views/base/pec_fast_1p32V_m40C.lib $(VIEWS_CHECK_DIR)/fast_copy/pec_slow_1p08V_125C.lib
	{ sed '/^  cell (/,$$d' $(BUILD)/views/base/pec_fast_1p32V_m40C.lib; \
	  sed -n '/^  cell (/,$$p' $(BUILD)/views/base/pec_slow_1p08V_125C.lib; } > $(VIEWS_CHECK_DIR)/slow_cell/pec_fast_1p32V_m40C.lib
	! $(call views_check,$(VIEWS_CHECK_DIR)/fast_copy) > $(VIEWS_CHECK_DIR)/fast_copy.log
	grep -q ' at typ_1p20V_25C, not below .* at slow_1p08V_125C$$' $(VIEWS_CHECK_DIR)/fast_copy.log
	! $(call views_check,$(VIEWS_CHECK_DIR)/slow_cell) > $(VIEWS_CHECK_DIR)/slow_cell.log
	grep -q ' at fast_1p32V_m40C, not below .* at typ_1p20V_25C$$' $(VIEWS_CHECK_DIR)/slow_cell.log
	grep -c 'not below' $(VIEWS_CHECK_DIR)/fast_copy.log $(VIEWS_CHECK_DIR)/slow_cell.log
	tail -qn 1 $(VIEWS_CHECK_DIR)/fast_copy.log $(VIEWS_CHECK_DIR)/slow_cell.log

# The update path still misses its bound on some shots, so make schedule
# fails (README, Closed and open). CI holds that miss to its listed figures
# and fails as soon as it grows, with the same bad-input case.
SCHEDULE_LISTED = workload:1431:16 build:6484:23
schedule-listed:
	@mkdir -p $(LOGS)
	! scripts/schedule_check.sh > $(LOGS)/schedule.log 2>&1
	cat $(LOGS)/schedule.log
	scripts/schedule_listed.sh $(LOGS)/schedule.log $(SCHEDULE_LISTED)
	! PEC_SCHEDULE_ARGS=+update_cycles=13 PEC_SCHEDULE_DIR=build/ver/schedule_bad scripts/schedule_check.sh \
	    > $(LOGS)/schedule_bad.log 2>&1
	grep -q 'at most 13, ' $(LOGS)/schedule_bad.log
	grep -q '^SCHEDULE FAIL' $(LOGS)/schedule_bad.log

bench:
	signoff run signoff/pec.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/ci/bench

tests:
	$(PYTHON) -m pytest -q tests

# configuration unit bench, with the bad-input case of a load that ignores
# settling, which the skewed reset test must catch
CONFIG_BAD = build/config_bad

config-unit:
	CONFIG_SEEDS="1 2" tb/unit/run_config.sh
	rm -rf $(CONFIG_BAD)
	mkdir -p $(CONFIG_BAD)
	cp -r rtl $(CONFIG_BAD)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(CONFIG_BAD) < tests/cases/config_no_settling.patch
	! CONFIG_RTL=$(CONFIG_BAD)/rtl CONFIG_OUT=$(CONFIG_BAD) CONFIG_SEEDS=1 tb/unit/run_config.sh \
	    > $(CONFIG_BAD)/run.log 2>&1
	grep -q '^FAIL .*tile ran with a torn set' $(CONFIG_BAD)/run.log

# CI runs its parts side by side, and make prints each part's output when
# the part ends. The counts keep CI within the machine's 15 threads: 6 for
# the flow, 4 for each sign-off run and 2 for each script (the OpenROAD,
# Slang and Verilator counts that the scripts set). Counts given on the
# command line replace these.
CI_JOBS ?= 5
ci: NUM_CORES = 6
ci: SIGNOFF_JOBS = 4
ci:
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target \
	  NUM_CORES=$(NUM_CORES) SIGNOFF_JOBS=$(SIGNOFF_JOBS) ci-parts

ci-parts: ci-place bench schedule-listed xcheck tests eco-cones early check-floorplan scan-shift config-unit

# A stage gives the flow's make several goals, which must run in order, so
# every call of the flow's make runs them in one job of its own under make -j.
# Set for three stages only, the post-route rounds of both revisions under
# make -j 2 on build p16 ran do-6_report beside do-gds, which stopped on the
# missing 6_final.def.
ORFS_JOBS = -j 1

# full sign-off of the routed block, then the checks that sign-off does not make
# the kit's extra DRC rules, which the full run leaves out as at a release
# (over 10,000 cells); more than four hours on this block
signoff-extra-drc: $(CLOSE_STAMP)
	signoff run signoff/pec.toml -D build=$(BUILD) -D stage=postroute -D decks=extra -j $(SIGNOFF_JOBS) --only drc \
	  --out build/signoff/pec_extra_drc

# output stages against the late-change reserve on sign-off's parasitics,
# with the bad-input case of a reserve no block can hold
reserve-check:
	PEC_ODB=$(BUILD)/postroute.odb PEC_SPEF=build/signoff/pec/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit -threads 2 scripts/reserve_check.tcl
	! PEC_RESERVE=8.0 PEC_ODB=$(BUILD)/postroute.odb PEC_SPEF=build/signoff/pec/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit -threads 2 scripts/reserve_check.tcl > $(LOGS)/reserve_check_bad.log 2>&1
	grep -q '^RESERVE FAIL' $(LOGS)/reserve_check_bad.log

# Phase window of cfg_clk against core_clk at the pins, from the crossing
# paths of a signed-off database (scripts/clock_window.sh). The chip must
# hold its divider's offset inside CLOCK_WINDOW (doc/integration.rst, Phase
# at the boundary).
CLOCK_WINDOW = -0.05 0.05
clock_window = PEC_ODB=$(1) PEC_SPEF_DIR=$(2) PEC_WINDOW_DIR=$(3) PEC_WINDOW="$(4)" scripts/clock_window.sh

# the base's window, with the bad-input case of a window no layout can give
clock-window:
	$(call clock_window,$(BUILD)/postroute.odb,build/signoff/pec/parasitics,build/ver/window_base,$(CLOCK_WINDOW))
	! $(call clock_window,$(BUILD)/postroute.odb,build/signoff/pec/parasitics,build/ver/window_bad,-5 5) \
	  > $(LOGS)/clock_window_bad.log 2>&1
	grep -q '^window: .* required -5 to 5$$' $(LOGS)/clock_window_bad.log
	grep -q '^WINDOW FAIL' $(LOGS)/clock_window_bad.log

# Full sign-off of the base and of both revisions built on it, each with the
# own checks of its database. Each part writes its exit status and succeeds,
# so that under make -j 2 the base's sign-off runs beside a revision's ECO
# stage and a failing part stops no other; `signoff` then fails if any part
# failed. Two sign-off runs side by side need about 30 GB. The clamp's part
# is named first because its ECO stage is the longest. The sub-makes go
# through SUBMAKE: GNU make runs a recipe line that names $(MAKE) itself even
# under -n, and these lines are one shell command each, so `make -n signoff`
# ran a full sign-off of build p17 (ended by hand).
SUBMAKE = $(MAKE)
SIGNOFF_STATUS = build/signoff/part_$(1).status

signoff-part-base: $(CLOSE_STAMP)
	@mkdir -p build/signoff
	rm -f $(call SIGNOFF_STATUS,base)
	status=0; \
	signoff run signoff/pec.toml -D build=$(BUILD) -D stage=postroute -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/pec || status=1; \
	PEC_ODB=$(BUILD)/postroute.odb PEC_SCAN_DIR=build/ver/scan_final scripts/scan_shift.sh || status=1; \
	PEC_ODB=$(BUILD)/postroute.odb openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl || status=1; \
	PEC_ODB=$(BUILD)/placed.odb openroad -no_init -exit -threads 2 scripts/check_floorplan.tcl || status=1; \
	PEC_ODB=$(BUILD)/postroute.odb PEC_SPEF=build/signoff/pec/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit -threads 2 scripts/clock_check.tcl || status=1; \
	$(SUBMAKE) --no-print-directory clock-check reserve-check clock-window || status=1; \
	$(SUBMAKE) --no-print-directory xcheck schedule || status=1; \
	echo $$status > $(call SIGNOFF_STATUS,base)

define signoff_part
signoff-part-$(1): $$(ECO_STAMP_$(1)) $$(BUILD)/pec_$(1)_signoff.json
	@mkdir -p build/signoff
	rm -f $$(call SIGNOFF_STATUS,$(1))
	status=0; $$(SUBMAKE) --no-print-directory signoff-eco-$(1) || status=1; echo $$$$status > $$(call SIGNOFF_STATUS,$(1))
endef
$(foreach name,$(ECO_NAMES),$(eval $(call signoff_part,$(name))))

.PHONY: signoff signoff-part-base $(addprefix signoff-part-,$(ECO_NAMES))
signoff: $(addprefix signoff-part-,$(filter clamp,$(ECO_NAMES))) signoff-part-base \
  $(addprefix signoff-part-,$(filter-out clamp,$(ECO_NAMES)))
	status=0; \
	for part in base $(ECO_NAMES); do \
	  result=$$(cat $(call SIGNOFF_STATUS,$$part) 2>/dev/null || echo missing); \
	  echo "signoff part $$part: exit $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD) build/ci
