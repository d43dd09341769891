# STATUS ECO
# Release 1.1's layout is rebuilt unchanged by the stages above. The correction is a patch in
# eco/ that is applied to a copy of rtl/ and tb/, and eco/status.tcl adds its gates to each
# kit's final database. Each ECO level has its own build folder, $(BUILD)/KIT_eco.
ECO_SOURCE := $(BUILD)/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst $(ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))

# The copy is made afresh in a scratch folder on every call, and replaces the old one only when
# its content differs, so that runs side by side never see it half written.
.PHONY: eco-source
eco-source:
	@scratch=$$(mktemp -d $(BUILD)/eco_source.XXXXXX) && cp -r rtl tb $$scratch/ && \
	for file in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $$scratch < $$file || { echo "eco: $$file does not apply"; rm -rf $$scratch; exit 1; }; \
	done; \
	if diff -r -q $$scratch $(ECO_SOURCE) > /dev/null 2>&1; then rm -rf $$scratch; \
	else mkdir -p $(dir $(ECO_SOURCE)) && rm -rf $(ECO_SOURCE) && mv $$scratch $(ECO_SOURCE) && \
	  echo "eco: rtl/ and tb/ patched in $(ECO_SOURCE) with $(notdir $(ECO_PATCHES))"; fi

$(ECO_RTL_FILES): eco-source

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)_eco/synth NUM_CORES=$(THREADS) TISC_ROOT=$(ROOT) RTL_FILES="$(ECO_RTL_FILES)" \
  SDC_FUNC=$(SDC_$(1)) DONT_USE_CELLS="$(DONT_USE_$(1))"

ECO_OPENROAD = cd $(BUILD)/$(1)_eco && KIT=$(1) BUILD_DIR=$(BUILD)/$(1)_eco TISC_ROOT=$(ROOT) SDC_FUNC=$(SDC_$(1)) \
  DONT_USE="$(DONT_USE_$(1))" FLOW_HOME=$(FLOW_HOME) BASE_DB=$(BUILD)/$(1)/6_final.odb \
  REPORTS_DIR=$(BUILD)/$(1)_eco/reports openroad -no_init -threads $(THREADS) -exit $(ROOT)/eco/status.tcl

# $(1) kit
define kit_eco
DONT_USE_$(1)_eco := $(DONT_USE_$(1))

# The patched copy's synthesis is the ECO level's reference netlist. It is not placed.
$(call stage,$(1)_eco,synth,$(ECO_RTL_FILES) flow/$(1)/config.mk flow/$(1)/wrappers.v $(SDC_$(1)),$(BUILD)/$(1)_eco/1_synth.v,\
  $(call ECO_ORFS,$(1)) clean_synth && $(call ECO_ORFS,$(1)) synth && \
  cp $(BUILD)/$(1)_eco/synth/results/$(PLATFORM_$(1))/tisc_$(1)/base/1_2_yosys.v $(BUILD)/$(1)_eco/1_synth.v.tmp && \
  mv $(BUILD)/$(1)_eco/1_synth.v.tmp $(BUILD)/$(1)_eco/1_synth.v)

$(call stage,$(1)_eco,status,$(BUILD)/$(1)/6_final.odb $(COMMON) $(CORNERS) flow/$(1)/settings.tcl flow/scripts/eco.tcl \
  eco/status.tcl,$(BUILD)/$(1)_eco/6_final.odb,$(call ECO_OPENROAD,$(1)))

$(call stage,$(1)_eco,gds,$(BUILD)/$(1)_eco/6_final.odb flow/scripts/gds.py,$(BUILD)/$(1)_eco/6_final.gds,\
  $(PYTHON_EXE) $(ROOT)/flow/scripts/gds.py $(BUILD)/$(1)_eco/6_final.def $(BUILD)/$(1)_eco/6_final.gds $(LYT_$(1)) \
  $(LEFS_$(1)) $(GDS_$(1)))

$(call stage,$(1)_eco,picture,$(BUILD)/$(1)_eco/6_final.gds flow/scripts/routed_picture.py,$(BUILD)/$(1)_eco/reports/routed.png,\
  $(PYTHON_EXE) $(ROOT)/flow/scripts/routed_picture.py $(BUILD)/$(1)_eco/6_final.gds $(BUILD)/$(1)_eco/reports/routed.png \
  $(LYP_$(1)))

$(call stage,$(1)_eco,region,$(BUILD)/$(1)_eco/6_final.gds eco/region_picture.py,$(BUILD)/$(1)_eco/reports/status_region.png,\
  $(PYTHON_EXE) $(ROOT)/eco/region_picture.py $(BUILD)/$(1)_eco/6_final.gds $(BUILD)/$(1)_eco/reports/status_region.txt \
  $(BUILD)/$(1)_eco/reports/status_region.png $(LYP_$(1)))

.PHONY: $(1)_eco-final
$(1)_eco-final: $(BUILD)/$(1)_eco/1_synth.v $(BUILD)/$(1)_eco/6_final.gds $(BUILD)/$(1)_eco/reports/routed.png \
  $(BUILD)/$(1)_eco/reports/status_region.png
endef

$(foreach kit,$(KITS),$(eval $(call kit_eco,$(kit))))

.PHONY: eco-final
eco-final:
	$(MAKE) -j2 --no-print-directory asap7_eco-final sg13g2_eco-final THREADS=4
