# HAND-OFF VIEWS
# Each kit's views come from its final database, $(BUILD)/KIT/6_final.odb. make signoff builds
# them ahead of the signoff run, which compares the committed text views with them. Text views
# are copied into handoff/KIT/ once the hand-off test has passed, and git shows any change.
# GDS, netlists and SPEF stay in $(BUILD)/handoff/KIT/.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS_asap7 := SS TT FF
HANDOFF_CORNERS_sg13g2 := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_UNITS_asap7 := ps fF
HANDOFF_UNITS_sg13g2 := ns pF
HANDOFF_SUPPLEMENT_asap7 := --supplement $(HANDOFF)/asap7/tisc_asap7_overlap.lef
HANDOFF_COMMITTED_asap7 := tisc_asap7.lef tisc_asap7_overlap.lef
HANDOFF_COMMITTED_sg13g2 := tisc_sg13g2.lef

# $(1) kit
HANDOFF_ENV = KIT=$(1) TISC_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) HANDOFF_DB=$(BUILD)/$(1)/6_final.odb
HANDOFF_OPENROAD = openroad -no_init -threads $(THREADS) -exit

# $(1) kit, $(2) the test's own variables
HANDOFF_TEST = cd $(HANDOFF)/$(1)/test && $(HANDOFF_ENV) BUILD_DIR=$(HANDOFF)/$(1)/test HANDOFF_DIR=$(HANDOFF)/$(1) $(2) \
  $(HANDOFF_OPENROAD) $(ROOT)/scripts/handoff_test.tcl

# $(1) kit, $(2) log name, $(3) command
define handoff_step
mkdir -p $(HANDOFF)/$(1)/logs; echo "$(1) handoff $(2): running"; \
if ! ( $(3) ) > $(HANDOFF)/$(1)/logs/$(2).log 2>&1; then \
  tail -n 20 $(HANDOFF)/$(1)/logs/$(2).log; echo "$(1) handoff $(2): FAILED"; exit 1; \
fi
endef

# $(1) kit
HANDOFF_INPUTS = $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds $(COMMON) $(CORNERS) flow/$(1)/settings.tcl \
  $(sort $(wildcard flow/scripts/handoff_*)) constraints/tisc_$(1)_func.sdc constraints/tisc_$(1)_shift.sdc

# The views are built again only when the content of their inputs changes, as a flow stage is.
define kit_handoff
.PHONY: handoff-views-$(1) handoff-build-views-$(1) handoff-test-$(1) handoff-$(1)
handoff-views-$(1):
	@test -f $(BUILD)/$(1)/6_final.odb -a -f $(BUILD)/$(1)/6_final.gds || \
	  { echo "$(1) handoff: no final database in $(BUILD)/$(1), run make $(1)-final first"; exit 1; }
	@mkdir -p $(HANDOFF) && sha256sum $(HANDOFF_INPUTS) | sha256sum > $(HANDOFF)/$(1)_views.hash
	@if cmp -s $(HANDOFF)/$(1)_views.hash $(HANDOFF)/$(1)/views.done; then \
	  echo "$(1) handoff: views up to date"; \
	else \
	  $(MAKE) --no-print-directory handoff-build-views-$(1) && cp $(HANDOFF)/$(1)_views.hash $(HANDOFF)/$(1)/views.done; \
	fi

handoff-build-views-$(1):
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@cp $(BUILD)/$(1)/6_final.gds $(HANDOFF)/$(1)/tisc_$(1).gds
	@$(call handoff_step,$(1),views,cd $(HANDOFF)/$(1) && $(HANDOFF_ENV) BUILD_DIR=$(HANDOFF)/$(1) \
	  $(HANDOFF_OPENROAD) $(ROOT)/flow/scripts/handoff_views.tcl)
	@$(call handoff_step,$(1),abstract,openroad -python -exit $(ROOT)/flow/scripts/handoff_abstract.py \
	  $(BUILD)/$(1)/6_final.odb $(HANDOFF)/$(1)/tisc_$(1)_raw.lef $(HANDOFF)/$(1)/tisc_$(1).lef $(HANDOFF_SUPPLEMENT_$(1)))
	@$(call handoff_step,$(1),sdc,for mode in func shift; do \
	  $(PYTHON_EXE) $(ROOT)/flow/scripts/handoff_sdc.py $(ROOT)/constraints/tisc_$(1)_$$$$mode.sdc \
	  $(HANDOFF)/$(1)/tisc_$(1)_references.txt $(HANDOFF)/$(1)/tisc_$(1)_$$$$mode.sdc --units "$(HANDOFF_UNITS_$(1))" || exit 1; done)
	@$(foreach corner,$(HANDOFF_CORNERS_$(1)),$(call handoff_step,$(1),model_$(corner),cd $(HANDOFF)/$(1) && \
	  $(HANDOFF_ENV) BUILD_DIR=$(HANDOFF)/$(1) CORNER=$(corner) $(HANDOFF_OPENROAD) $(ROOT)/flow/scripts/handoff_model.tcl);)
	@echo "$(1) handoff: views in $(HANDOFF)/$(1)"

# The flat block is timed once for each corner, and the bad cases reuse those figures.
handoff-test-$(1):
	@rm -rf $(HANDOFF)/$(1)/test && mkdir -p $(HANDOFF)/$(1)/test
	@$(foreach corner,$(HANDOFF_CORNERS_$(1)),$(call handoff_step,$(1),flat_$(corner),$(call HANDOFF_TEST,$(1),SIDE=flat CORNER=$(corner)));)
	@failed=0; \
	( $(call HANDOFF_TEST,$(1),SIDE=notch) ) > $(HANDOFF)/$(1)/logs/test_notch.log 2>&1 || failed=1; \
	grep -h "^FAIL\|^PASS\|^supply" $(HANDOFF)/$(1)/logs/test_notch.log | sed "s/^/$(1) /"; \
	for corner in $(HANDOFF_CORNERS_$(1)); do \
	  ( $(call HANDOFF_TEST,$(1),SIDE=abstract CORNER=$$$$corner) ) > $(HANDOFF)/$(1)/logs/test_$$$$corner.log 2>&1 || failed=1; \
	  grep -h "^FAIL\|^PASS\|^$$$$corner:" $(HANDOFF)/$(1)/logs/test_$$$$corner.log | sed "s/^/$(1) /"; \
	done; \
	if [ $$$$failed = 1 ]; then echo "$(1) handoff test: FAILED, logs in $(HANDOFF)/$(1)/logs"; exit 1; fi; \
	echo "$(1) handoff test: passed"

handoff-$(1): handoff-views-$(1) .WAIT handoff-test-$(1)
	@mkdir -p $(ROOT)/handoff/$(1)
	@cd $(HANDOFF)/$(1) && cp $(HANDOFF_COMMITTED_$(1)) tisc_$(1)_func.sdc tisc_$(1)_shift.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS_$(1)),tisc_$(1)_$(corner).lib) $(ROOT)/handoff/$(1)/
	@echo "$(1) handoff: text views copied to handoff/$(1)"
endef

$(foreach kit,$(KITS),$(eval $(call kit_handoff,$(kit))))

.PHONY: handoff
handoff:
	$(MAKE) -j2 --no-print-directory handoff-asap7 handoff-sg13g2 THREADS=4

# BAD HAND-OFF INPUTS
# The hand-off test must refuse an abstract without the notch and a model with one arc missing,
# each with the line named below. Both start from the views and flat figures of make handoff.
HANDOFF_BAD := $(HANDOFF)/bad

define kit_handoff_bad
.PHONY: handoff-bad-$(1)
handoff-bad-$(1):
	@rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1) $(BAD)
	@test -f $(HANDOFF)/$(1)/test/flat_$(firstword $(HANDOFF_CORNERS_$(1))).txt || \
	  { echo "$(1): no flat figures in $(HANDOFF)/$(1)/test, run make handoff-$(1) first"; exit 1; }
	$(PYTHON_EXE) tests/cases/handoff_abstract_without_notch.py $(HANDOFF)/$(1)/tisc_$(1).lef $(HANDOFF_BAD)/$(1)/without_notch.lef
	@$(call refused,$(call HANDOFF_TEST,$(1),SIDE=notch ABSTRACT=$(HANDOFF_BAD)/$(1)/without_notch.lef),$(1)_without_notch)
	@grep "FAIL notch: the abstract draws no outline on OVERLAP" $(BAD)/$(1)_without_notch.log
	$(PYTHON_EXE) tests/cases/handoff_model_arc_missing.py $(HANDOFF)/$(1)/tisc_$(1)_$(firstword $(HANDOFF_CORNERS_$(1))).lib \
	  $(HANDOFF_BAD)/$(1)/arc_missing.lib
	@$(call refused,$(call HANDOFF_TEST,$(1),SIDE=abstract CORNER=$(firstword $(HANDOFF_CORNERS_$(1))) \
	  MODEL=$(HANDOFF_BAD)/$(1)/arc_missing.lib),$(1)_arc_missing)
	@grep "FAIL $(firstword $(HANDOFF_CORNERS_$(1))): lane_busy\[0\] setup has no path through the model" $(BAD)/$(1)_arc_missing.log
	@if [ $$$$(grep -c "^FAIL" $(BAD)/$(1)_arc_missing.log) != 1 ]; then echo "$(1): the model without one arc failed on more than that arc"; exit 1; fi
endef

$(foreach kit,$(KITS),$(eval $(call kit_handoff_bad,$(kit))))

.PHONY: handoff-bad
handoff-bad: handoff-bad-asap7 handoff-bad-sg13g2
	@echo "handoff-bad: every bad case was refused"
