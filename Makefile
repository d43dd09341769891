SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

KITS := asap7 sg13g2
THREADS ?= 4
SCAN ?= 1
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

RTL_FILES ?= $(ROOT)/rtl/tisc_pkg.sv $(filter-out %/tisc_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
SDC_asap7 ?= $(ROOT)/constraints/tisc_asap7_func.sdc
SDC_sg13g2 ?= $(ROOT)/constraints/tisc_sg13g2_func.sdc
SDC_SHIFT_asap7 ?= $(ROOT)/constraints/tisc_asap7_shift.sdc
SDC_SHIFT_sg13g2 ?= $(ROOT)/constraints/tisc_sg13g2_shift.sdc

# CELLS BARRED
# The ASAP7 platform sets its own list over the design's, so the flop without a scan twin is barred
# on the command line. The IHP list is the platform's.
DONT_USE_asap7 := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
DONT_USE_sg13g2 := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

PLATFORM_asap7 := asap7
PLATFORM_sg13g2 := ihp-sg13g2
LEFS_asap7 := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEFS_sg13g2 := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
GRID_asap7 := M8,M9
GRID_sg13g2 := TopMetal1
LYT_asap7 := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
LYT_sg13g2 := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
LYP_asap7 := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
LYP_sg13g2 := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
GDS_asap7 := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_sg13g2 := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

COMMON := flow/scripts/common.tcl
CORNERS := flow/scripts/corners.tcl
.PHONY: FORCE

# STAGE RULES
# A stage reruns when the content of its inputs changes. Each stage keeps the hash of its
# inputs beside its database, and the hash file is only rewritten when the hash differs.
# $(1) kit, $(2) stage, $(3) input files, $(4) output file, $(5) recipe, $(6) options that change the result
define stage
$(BUILD)/$(1)/hash/$(2): $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(6) $(DONT_USE_$(1))"; sha256sum $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(BUILD)/$(1)/hash/$(2)
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) $(2): running, log in build/$(1)/logs/$(2).log"
	@start=$$$$(date +%s); \
	if ! ( $(5) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	  tail -n 20 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2): FAILED"; exit 1; \
	fi; \
	echo "$(1) $(2): done in $$$$(( $$$$(date +%s) - start )) s"

.PHONY: $(1)-$(2)
$(1)-$(2): $(4)
endef

OPENROAD = cd $(BUILD)/$(1) && KIT=$(1) BUILD_DIR=$(BUILD)/$(1) TISC_ROOT=$(ROOT) SDC_FUNC=$(SDC_$(1)) SDC_SHIFT=$(SDC_SHIFT_$(1)) \
  DONT_USE="$(DONT_USE_$(1))" \
  SCAN=$(SCAN) FLOW_HOME=$(FLOW_HOME) NETLIST=$(BUILD)/$(1)/1_synth.v REPORTS_DIR=$(BUILD)/$(1)/reports \
  openroad -no_init -threads $(THREADS) -exit $(ROOT)/flow/scripts/$(2).tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)/synth NUM_CORES=$(THREADS) TISC_ROOT=$(ROOT) RTL_FILES="$(RTL_FILES)" \
  SDC_FUNC=$(SDC_$(1)) DONT_USE_CELLS="$(DONT_USE_$(1))"

SYNTH_RESULTS = $(BUILD)/$(1)/synth/results/$(PLATFORM_$(1))/tisc_$(1)/base

define kit_stages
$(call stage,$(1),synth,$(RTL_FILES) flow/$(1)/config.mk flow/$(1)/wrappers.v $(SDC_$(1)),$(BUILD)/$(1)/1_synth.v,\
  $(call ORFS,$(1)) clean_synth && $(call ORFS,$(1)) synth && \
  cp $(call SYNTH_RESULTS,$(1))/1_2_yosys.v $(BUILD)/$(1)/1_synth.v.tmp && \
  cp $(BUILD)/$(1)/synth/reports/$(PLATFORM_$(1))/tisc_$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt && \
  mv $(BUILD)/$(1)/1_synth.v.tmp $(BUILD)/$(1)/1_synth.v)

$(call stage,$(1),floorplan,$(BUILD)/$(1)/1_synth.v $(COMMON) flow/$(1)/settings.tcl flow/$(1)/config.mk flow/scripts/floorplan.tcl $(SDC_$(1)),\
  $(BUILD)/$(1)/2_1_floorplan.odb,$(call OPENROAD,$(1),floorplan))

$(call stage,$(1),scan,$(BUILD)/$(1)/2_1_floorplan.odb $(COMMON) flow/$(1)/settings.tcl flow/scripts/scan.tcl \
  $(if $(filter 1,$(SCAN)),flow/scripts/scan_replace.tcl),$(BUILD)/$(1)/2_2_scan.odb,$(call OPENROAD,$(1),scan),SCAN=$(SCAN))

$(call stage,$(1),power,$(BUILD)/$(1)/2_2_scan.odb $(COMMON) flow/$(1)/settings.tcl flow/scripts/power.tcl,\
  $(BUILD)/$(1)/2_3_power.odb,$(call OPENROAD,$(1),power))

$(call stage,$(1),global,$(BUILD)/$(1)/2_3_power.odb $(COMMON) flow/$(1)/settings.tcl flow/scripts/place.tcl,\
  $(BUILD)/$(1)/3_1_global.odb,$(call OPENROAD,$(1),place))

$(call stage,$(1),repair,$(BUILD)/$(1)/3_1_global.odb $(COMMON) flow/$(1)/settings.tcl flow/scripts/repair.tcl,\
  $(BUILD)/$(1)/3_2_repair.odb,$(call OPENROAD,$(1),repair))

$(call stage,$(1),stitch,$(BUILD)/$(1)/3_2_repair.odb $(COMMON) flow/$(1)/settings.tcl flow/scripts/stitch.tcl \
  $(if $(filter 1,$(SCAN)),flow/scripts/scan_stitch.tcl),$(BUILD)/$(1)/3_3_stitch.odb,$(call OPENROAD,$(1),stitch),SCAN=$(SCAN))

$(call stage,$(1),detail,$(BUILD)/$(1)/3_3_stitch.odb $(COMMON) flow/$(1)/settings.tcl flow/scripts/detail.tcl,\
  $(BUILD)/$(1)/3_4_detail.odb,$(call OPENROAD,$(1),detail))

$(call stage,$(1),report,$(BUILD)/$(1)/3_4_detail.odb $(COMMON) flow/$(1)/settings.tcl flow/scripts/report.tcl flow/scripts/picture.py,\
  $(BUILD)/$(1)/reports/placed.png,$(call OPENROAD,$(1),report) && \
  $(PYTHON_EXE) $(ROOT)/flow/scripts/picture.py $(BUILD)/$(1)/3_4_detail.def $(BUILD)/$(1)/reports/placed.png $(GRID_$(1)) $(LEFS_$(1)))

$(call stage,$(1),groute,$(BUILD)/$(1)/3_4_detail.odb $(COMMON) flow/$(1)/settings.tcl flow/scripts/groute.tcl,\
  $(BUILD)/$(1)/3_5_global_route.odb,$(call OPENROAD,$(1),groute))

$(call stage,$(1),cts,$(BUILD)/$(1)/3_4_detail.odb $(COMMON) $(CORNERS) flow/$(1)/settings.tcl flow/scripts/cts.tcl $(SDC_$(1)),\
  $(BUILD)/$(1)/4_1_cts.odb,$(call OPENROAD,$(1),cts))

$(call stage,$(1),timing,$(BUILD)/$(1)/4_1_cts.odb $(COMMON) $(CORNERS) flow/$(1)/settings.tcl flow/scripts/timing.tcl $(SDC_$(1)) $(SDC_SHIFT_$(1)),\
  $(BUILD)/$(1)/4_2_timing.odb,$(call OPENROAD,$(1),timing))

$(call stage,$(1),route,$(BUILD)/$(1)/4_2_timing.odb $(COMMON) $(CORNERS) flow/$(1)/settings.tcl flow/scripts/route.tcl $(SDC_$(1)),\
  $(BUILD)/$(1)/5_1_route.odb,$(call OPENROAD,$(1),route))

$(call stage,$(1),detail_route,$(BUILD)/$(1)/5_1_route.odb $(COMMON) $(CORNERS) flow/$(1)/settings.tcl flow/scripts/detail_route.tcl $(SDC_$(1)),\
  $(BUILD)/$(1)/5_2_detail_route.odb,$(call OPENROAD,$(1),detail_route))

$(call stage,$(1),eco,$(BUILD)/$(1)/5_2_detail_route.odb $(COMMON) $(CORNERS) flow/$(1)/settings.tcl flow/scripts/eco.tcl $(SDC_$(1)),\
  $(BUILD)/$(1)/5_3_eco.odb,$(call OPENROAD,$(1),eco))

$(call stage,$(1),finish,$(BUILD)/$(1)/5_3_eco.odb $(COMMON) $(CORNERS) flow/$(1)/settings.tcl flow/scripts/finish.tcl $(SDC_$(1)),\
  $(BUILD)/$(1)/6_final.odb,$(call OPENROAD,$(1),finish))

$(call stage,$(1),gds,$(BUILD)/$(1)/6_final.odb flow/scripts/gds.py,$(BUILD)/$(1)/6_final.gds,\
  $(PYTHON_EXE) $(ROOT)/flow/scripts/gds.py $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds $(LYT_$(1)) $(LEFS_$(1)) $(GDS_$(1)))

$(call stage,$(1),picture,$(BUILD)/$(1)/6_final.gds flow/scripts/routed_picture.py,$(BUILD)/$(1)/reports/routed.png,\
  $(PYTHON_EXE) $(ROOT)/flow/scripts/routed_picture.py $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/reports/routed.png $(LYP_$(1)))

$(call stage,$(1),unit_picture,$(BUILD)/$(1)/6_final.odb flow/scripts/unit_picture.py flow/scripts/floorplan_drawing.py,$(BUILD)/$(1)/reports/units.png,\
  openroad -python -exit $(ROOT)/flow/scripts/unit_picture.py $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/reports/units.png \
  "$(if $(filter asap7,$(1)),ASAP7,IHP SG13G2)")

$(call stage,$(1),clock_picture,$(BUILD)/$(1)/4_1_cts.odb flow/scripts/clock_picture.py flow/scripts/floorplan_drawing.py,$(BUILD)/$(1)/reports/clock_tree.png,\
  openroad -python -exit $(ROOT)/flow/scripts/clock_picture.py $(BUILD)/$(1)/4_1_cts.odb $(BUILD)/$(1)/reports/clock_tree.png \
  "$(if $(filter asap7,$(1)),ASAP7,IHP SG13G2)" "clock tree stage")

.PHONY: $(1)-final
$(1)-final: $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/reports/routed.png $(BUILD)/$(1)/reports/units.png \
  $(BUILD)/$(1)/reports/clock_tree.png

.PHONY: $(1)-place
$(1)-place: $(1)-report .WAIT $(1)-groute
endef

$(foreach kit,$(KITS),$(eval $(call kit_stages,$(kit))))

# BOTH KITS
# CI takes both kits through placement and stitching side by side, at four threads each.
.PHONY: ci-place place
ci-place:
	$(MAKE) -j2 --no-print-directory asap7-detail sg13g2-detail THREADS=4

place:
	$(MAKE) -j2 --no-print-directory asap7-place sg13g2-place THREADS=4

# FINAL LAYOUT
.PHONY: final
final:
	$(MAKE) -j2 --no-print-directory asap7-final sg13g2-final THREADS=4

# PROJECT CHECKS
# Our own scripts for the targets that signoff does not measure, on each level's final layout.
# Every script runs, and the target fails if any of them failed. The gate-level checks simulate
# the netlist that the scan flush writes, and check_targets reads the bench log of the level's
# last signoff run, so signoff runs first.
CHECKS_OUT := $(BUILD)/checks
ODB_PYTHON := openroad -python -exit

# $(1) level
LAYOUT_CHECK_asap7 = $(ODB_PYTHON) scripts/check_layout.py $(BUILD)/$(1)/6_final.odb
LAYOUT_CHECK_sg13g2 = $(PYTHON_EXE) scripts/check_layout.py $(BUILD)/$(1)/6_final.gds

# Sign-off's clock-pin slew bar at the typical corner, in ps, which the clock slew check applies
# at that corner besides the SDC's own limit at every corner
CLOCK_SLEW_BAR_asap7 := 60
CLOCK_SLEW_BAR_sg13g2 := 150

# $(1) kit, $(2) database, $(3) output folder
clock_slew = python3 scripts/check_clock_slew.py --kit $(1) --odb $(2) --parasitics $(BUILD)/signoff/tisc_$(1)/parasitics \
  --out $(3) --typical-bar $(CLOCK_SLEW_BAR_$(1))

# Sign-off's gate-level runs leave out the reset tests of the bench, so two of them run on the
# final netlist.
# $(1) kit
reset_gates = python3 scripts/reset_random.py $(CHECKS_OUT)/$(1)/reset_gates --netlist $(CHECKS_OUT)/$(1)/scan_flush/netlist.v \
  --kits $(1) --seeds 1 --tests reset_minimum reset_clock_stop --threads $(THREADS)

# Sign-off's rtl check misjudges the ASAP7 reset synchronizer's set-type second stage once another
# register read through QN is beside it, so on ASAP7 the same check also runs with the wrappers'
# cells in the reference, and the small cases show the fault.
# $(1) kit
define kit_checks
.PHONY: checks-$(1)
checks-$(1):
	@rm -rf $(CHECKS_OUT)/$(1) && mkdir -p $(CHECKS_OUT)/$(1)
	@failed=0; \
	$(ODB_PYTHON) scripts/scan_flush.py $(BUILD)/$(1)/6_final.odb $(CHECKS_OUT)/$(1)/scan_flush --threads $(THREADS) || failed=1; \
	python3 scripts/reset_xcheck.py $(1) $(CHECKS_OUT)/$(1)/reset_rtl || failed=1; \
	python3 scripts/reset_xcheck.py $(1) $(CHECKS_OUT)/$(1)/reset_netlist --netlist $(CHECKS_OUT)/$(1)/scan_flush/netlist.v || failed=1; \
	$(call reset_gates,$(1)) || failed=1; \
	$(call clock_slew,$(1),$(BUILD)/$(1)/6_final.odb,$(CHECKS_OUT)/$(1)/clock_slew) || failed=1; \
	$(call LAYOUT_CHECK_$(1),$(1)) || failed=1; \
	python3 scripts/check_targets.py $(BUILD)/$(1)/6_final.odb flow/$(1)/config.mk $(BUILD)/signoff/tisc_$(1) || failed=1; \
	$(if $(filter asap7,$(1)),python3 scripts/rtl_wrapped.py layout $(CHECKS_OUT)/$(1)/rtl_wrapped --threads $(THREADS) || failed=1; \
	python3 scripts/rtl_wrapped.py cases $(CHECKS_OUT)/$(1)/rtl_cases --threads $(THREADS) || failed=1;) \
	exit $$$$failed
endef

# The small cases of sign-off's rtl check alone, to try the tool again.
.PHONY: rtl-cases
rtl-cases:
	@rm -rf $(CHECKS_OUT)/rtl_cases
	python3 scripts/rtl_wrapped.py cases $(CHECKS_OUT)/rtl_cases --threads $(THREADS)

$(foreach kit,$(KITS),$(eval $(call kit_checks,$(kit))))

# Each script must refuse a damaged input with the line named below. The cases start from the
# placed databases, as the floorplan check's case does. The gate-level reset case simulates the
# netlist of the reset check's own case, a flop of apb_pslverr without its reset. The clock slew
# case reads the final ASAP7 layout and sign-off's parasitics, so it follows make signoff. The RTL
# stand-in's case compares that layout with the RTL of a sign-off fault, the unsynchronized hold.
BAD := $(CHECKS_OUT)/bad

# $(1) command, $(2) name of its log in $(BAD)
define refused
if $(1) > $(BAD)/$(2).log 2>&1; then echo "$(2): a bad input passed"; exit 1; fi
endef

.PHONY: checks-bad
checks-bad: ci-place
	@rm -rf $(BAD) && mkdir -p $(BAD)
	@$(MAKE) --no-print-directory reset-random-bad
	$(ODB_PYTHON) tests/cases/scan_flush_enable_cut.py $(BUILD)/sg13g2/3_4_detail.odb $(BAD)/enable_cut.odb
	@$(call refused,$(ODB_PYTHON) scripts/scan_flush.py $(BAD)/enable_cut.odb $(BAD)/scan_flush --threads $(THREADS),scan_flush)
	@grep "FAIL chain 5: " $(BAD)/scan_flush.log
	@if grep "FAIL chain [^5]" $(BAD)/scan_flush.log; then echo "scan_flush refused an intact chain"; exit 1; fi
	$(ODB_PYTHON) tests/cases/reset_xcheck_flop_without_reset.py $(BUILD)/asap7/3_4_detail.odb $(BAD)/pslverr_without_reset.v
	@$(call refused,python3 scripts/reset_xcheck.py asap7 $(BAD)/reset_xcheck --netlist $(BAD)/pslverr_without_reset.v,reset_xcheck)
	@grep "FAIL apb_pslverr is unknown" $(BAD)/reset_xcheck.log
	$(PYTHON_EXE) tests/cases/layout_topmetal2_lines.py $(BAD)/topmetal2_lines.gds
	@$(call refused,$(PYTHON_EXE) scripts/check_layout.py $(BAD)/topmetal2_lines.gds,topmetal2_lines)
	@grep "FAIL 6 shapes on TopMetal2" $(BAD)/topmetal2_lines.log
	@grep -F "FAIL TM2.bR: TopMetal2 lines closer than 5 um at 1 place, (10.00, 0.00)" $(BAD)/topmetal2_lines.log
	$(ODB_PYTHON) tests/cases/layout_slvt_swapped.py $(BUILD)/asap7/3_4_detail.odb $(BAD)/slvt_swapped.odb
	@$(call refused,$(ODB_PYTHON) scripts/check_layout.py $(BAD)/slvt_swapped.odb,slvt_swapped)
	@grep "FAIL SLVT .* above 32%" $(BAD)/slvt_swapped.log
	python3 tests/cases/targets_latency_missing.py $(BAD)/signoff
	@$(call refused,python3 scripts/check_targets.py $(BUILD)/asap7/3_4_detail.odb flow/asap7/config.mk $(BAD)/signoff --placed,latency_missing)
	@grep "FAIL latency: .* has no line 'FIGURE latency_cycles N'" $(BAD)/latency_missing.log
	@$(call refused,python3 scripts/reset_random.py $(BAD)/reset_gates --netlist $(BAD)/pslverr_without_reset.v \
	  --kits asap7 --seeds 1 --tests reset_minimum --threads $(THREADS),reset_gates)
	@grep "FAIL asap7 seed 1 reset_minimum: " $(BAD)/reset_gates.log
	$(ODB_PYTHON) tests/cases/clock_slew_weak_leaf.py $(BUILD)/asap7/6_final.odb $(BAD)/weak_leaf.odb
	@$(call refused,$(call clock_slew,asap7,$(BAD)/weak_leaf.odb,$(BAD)/clock_slew),clock_slew)
	@grep -E "FAIL SS func clk: .* \(HB1xp67_ASAP7_75t_R\), over the SDC limit" $(BAD)/clock_slew.log
	mkdir -p $(BAD)/rtl_patched && cp rtl/*.sv $(BAD)/rtl_patched/
	patch -s -d $(BAD)/rtl_patched -p2 < tests/cases/apb_reset_unsynchronized_hold.patch
	@$(call refused,python3 scripts/rtl_wrapped.py layout $(BAD)/rtl_wrapped --rtl $(BAD)/rtl_patched --threads $(THREADS),rtl_wrapped)
	@grep "FAIL the final netlist differs from the RTL with the wrappers' cells" $(BAD)/rtl_wrapped.log
	@echo "checks-bad: every bad case was refused"

# SIGN-OFF
# Both kits to GDS, then the hand-off views, the sign-off command and our own checks on each kit. Every step runs, and the target fails at the end if any of them failed.
# The IR feed points are committed, because every signoff run reads the configuration. They
# are remade here from the final layouts, and git shows any change. RECORD=1 writes the run's
# figures to runs/signoff.csv.
RECORD ?= 0

define kit_signoff
.PHONY: sources-$(1) signoff-$(1)
sources-$(1): $(1)-final
	$(ODB_PYTHON) scripts/power_sources.py $(BUILD)/$(1)/6_final.odb signoff/tisc_$(1).sources.toml

signoff-$(1): sources-$(1)
	@failed=0; \
	$(MAKE) --no-print-directory handoff-views-$(1) || failed=1; \
	signoff run signoff/tisc_$(1).toml -j $(THREADS) $(if $(filter 1,$(RECORD)),--record) \
	  --out $(BUILD)/signoff/tisc_$(1) > $(BUILD)/signoff_$(1).log 2>&1 || failed=1; \
	tail -n 40 $(BUILD)/signoff_$(1).log; \
	$(MAKE) --no-print-directory checks-$(1) || failed=1; \
	exit $$$$failed
endef

$(foreach kit,$(KITS),$(eval $(call kit_signoff,$(kit))))

.PHONY: power-sources signoff
power-sources: $(foreach kit,$(KITS),sources-$(kit))

signoff:
	$(MAKE) -j2 -k --no-print-directory signoff-asap7 signoff-sg13g2

# APB RESET BENCH
# The extra bench of how clk sees apb_rst_n, built and run as sign-off runs a bench. Sign-off runs
# it only under coverage and mutants, where a failing run is an error and not a failing item, so
# its faults name this target instead.
APB_RESET_OUT := $(BUILD)/apb_reset_bench
APB_RESET_RUNS := +test=tvalid_edges +test=resend_after_stop +test=copy_in_reset

.PHONY: apb-reset-bench
apb-reset-bench:
	@rm -rf $(APB_RESET_OUT) && mkdir -p $(APB_RESET_OUT)
	verilator --binary --timing --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module tisc_apb_reset_tb -Mdir $(APB_RESET_OUT)/obj \
	  -o bench $(RTL_FILES) tb/tisc_reference.sv tb/tisc_apb_reset_tb.sv > $(APB_RESET_OUT)/build.log 2>&1
	@failed=0; \
	for run in $(APB_RESET_RUNS); do for apb in 5 1.2; do \
	  name=$${run#+test=}_$$apb; \
	  $(APB_RESET_OUT)/obj/bench $$run +apb_period_ns=$$apb +period_ns=0.8888 > $(APB_RESET_OUT)/$$name.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(APB_RESET_OUT)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then echo "apb-reset-bench: PASS $$name"; \
	  else echo "apb-reset-bench: BENCH FAIL $$name: $$(grep -m 1 ERROR $(APB_RESET_OUT)/$$name.log)"; failed=1; fi; \
	done; done; \
	exit $$failed

# HAND-OFF
include handoff.mk
include reset.mk

# CI
# Sign-off's function checks on the sources, its early checks on each placed database,
# and the floorplan check, which must also refuse a copy with a pin on the wrong side.
CI_OUT := $(BUILD)/ci
FLOORPLAN_CHECK = openroad -python -exit $(ROOT)/scripts/check_floorplan.py

.PHONY: ci ci-model ci-function ci-early ci-floorplan
ci: ci-model ci-function ci-early ci-floorplan

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run signoff/tisc_asap7.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_asap7
	signoff run signoff/tisc_sg13g2.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_sg13g2
	$(MAKE) --no-print-directory reset-random

ci-early: ci-place
	signoff run signoff/tisc_asap7.toml --early $(BUILD)/asap7/3_4_detail.odb --out $(CI_OUT)/early_asap7
	signoff run signoff/tisc_sg13g2.toml --early $(BUILD)/sg13g2/3_4_detail.odb --out $(CI_OUT)/early_sg13g2

ci-floorplan: ci-place
	@mkdir -p $(CI_OUT)
	$(FLOORPLAN_CHECK) $(BUILD)/asap7/3_4_detail.odb flow/asap7/config.mk
	$(FLOORPLAN_CHECK) $(BUILD)/sg13g2/3_4_detail.odb flow/sg13g2/config.mk
	openroad -python -exit tests/cases/floorplan_pin_wrong_side.py $(BUILD)/asap7/3_4_detail.odb $(CI_OUT)/pin_wrong_side.odb
	@if $(FLOORPLAN_CHECK) $(CI_OUT)/pin_wrong_side.odb flow/asap7/config.mk > $(CI_OUT)/pin_wrong_side.log 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong side"; exit 1; \
	else \
	  grep "FAIL port lane_busy\[0\]" $(CI_OUT)/pin_wrong_side.log; \
	fi

.PHONY: help
help:
	@echo "make KIT-STAGE    KIT is asap7 or sg13g2, STAGE one of synth floorplan scan power global"
	@echo "                  repair stitch detail report groute cts timing route detail_route eco finish gds"
	@echo "                  picture unit_picture clock_picture"
	@echo "make place        both kits through placement and a global-route estimate, side by side"
	@echo "make final        both kits to GDS, side by side"
	@echo "make signoff      both kits to GDS, then signoff run and the project checks on each kit;"
	@echo "                  RECORD=1 also writes runs/signoff.csv"
	@echo "make checks-KIT   the project checks on one kit's final layout; checks-bad runs their bad cases"
	@echo "make handoff      after make signoff: LEF abstract, Liberty per corner, SDC, netlists, SPEF and"
	@echo "                  GDS of each kit (make signoff builds them too), the hand-off test, and the"
	@echo "                  text views copied to handoff/KIT, and each abstract held to release 1.2's;"
	@echo "                  handoff-bad runs the test's bad cases"
	@echo "make reset-random reset tests from a random start; reset-random-bad runs their bad case"
	@echo "make ci           the test command: model tests, sign-off function checks, ci-place, early checks,"
	@echo "                  floorplan check"
	@echo "SCAN=0            leaves scan replacement and stitching out, and the reports say so"
