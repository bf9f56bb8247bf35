# pcs_monitor

include flow/settings.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Design sources, as design.json lists them
DESIGN       := $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON) top)
RTL_FILES    := $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON) files)
RTL_INCLUDES := $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON) inc)
RTL_DEFINES  := $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON) defines)

STAMPS  := $(BUILD_DIR)/stamps
LOGS    := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
YOSYS    ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>&1; $(OPENROAD) -version 2>&1)

export DESIGN BUILD_DIR THREADS FLOW_HOME PLATFORM_DIR RTL_FILES RTL_INCLUDES RTL_DEFINES MACROS \
       TECH_LEF CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS SET_RC_TCL SDC_FUNC SDC_SHIFT \
       $(SYNTH_VARS) $(FLOORPLAN_VARS) $(PDN_VARS) $(PLACE_VARS) $(REPAIR_VARS)
export FLOP_LIB_PLAIN := $(BUILD_DIR)/libs/$(notdir $(FLOP_LIB))

.PHONY: synth floorplan pdn place ci-place check-floorplan-fails place-image clean-flow FORCE
FORCE:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# Content stamps
# A stage reruns when the hash of its input files, settings and tool versions changes. The stamp
# is rewritten only then, so a fresh checkout with new file dates rebuilds nothing.
define write_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') '$(TOOL_VERSIONS)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call write_stamp,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),DESIGN RTL_FILES RTL_INCLUDES RTL_DEFINES $(SYNTH_VARS))

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call write_stamp,flow/floorplan.tcl flow/common.tcl $(SDC_FUNC) $< $(REPORTS)/synth_units.txt,$(FLOORPLAN_VARS))

$(STAMPS)/pdn.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call write_stamp,flow/pdn.tcl flow/common.tcl $<,$(PDN_VARS))

$(STAMPS)/global_place.sha: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call write_stamp,flow/global_place.tcl flow/scan_chains.tcl flow/common.tcl $(SDC_FUNC) $<,$(PLACE_VARS))

$(STAMPS)/detail_place.sha: $(BUILD_DIR)/4_1_global.odb FORCE
	$(call write_stamp,flow/detail_place.tcl flow/common.tcl $(SDC_FUNC) $<,$(PLACE_VARS) $(REPAIR_VARS))

# Synthesis
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS) $(BUILD_DIR)/libs
	@for lib in $(CELL_LIBS) $(MACRO_LIBS); do zcat -f $$lib > $(BUILD_DIR)/libs/$$(basename $$lib .gz); done
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null
	@cat $(REPORTS)/synth_units.txt

# Floorplan: outline, macros, pins, taps and scan flops
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# Power grid
$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

# Global placement and scan stitching
$(BUILD_DIR)/4_1_global.odb: $(STAMPS)/global_place.sha
	$(OPENROAD_RUN) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_1_global.log

# Repair, detailed placement and the first timing report
$(BUILD_DIR)/4_place.odb: $(STAMPS)/detail_place.sha
	$(OPENROAD_RUN) flow/detail_place.tcl 2>&1 | tee $(LOGS)/4_place.log

# CI: through global placement, then the checks that must hold there
ci-place: $(BUILD_DIR)/4_1_global.odb
	CI_MODE=func $(OPENROAD_RUN) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_place_func.log
	CI_MODE=shift $(OPENROAD_RUN) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_place_shift.log
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD_DIR)/4_1_global.odb

# The floorplan check must fail on a copy with a turned macro, a misplaced pin, a broken chain
# and settings off target
check-floorplan-fails: $(BUILD_DIR)/4_1_global.odb
	@mkdir -p $(BUILD_DIR)/objects
	$(OPENROAD_RUN) flow/perturb_floorplan.tcl 2>&1 | tee $(LOGS)/perturb_floorplan.log
	sed -e 's/^CORE_UTILIZATION .*/CORE_UTILIZATION := 60/' -e 's/^SIGNAL_LAYERS .*/SIGNAL_LAYERS := M1-M9/' \
	  flow/settings.mk > $(BUILD_DIR)/objects/perturbed_settings.mk
	if $(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD_DIR)/objects/perturbed.odb \
	  $(BUILD_DIR)/objects/perturbed_settings.mk 2>&1 | tee $(LOGS)/check_floorplan_fails.log; then \
	  echo "check_floorplan.py passed a perturbed floorplan"; exit 1; fi
	@for fault in "pins face west, away" "scan_out\[0\] is on the west edge" "chain" "CORE_UTILIZATION is 60" \
	  "SIGNAL_LAYERS M1-M9"; do \
	  grep -q "FAIL.*$$fault" $(LOGS)/check_floorplan_fails.log || { echo "missed fault: $$fault"; exit 1; }; done
	@echo "check_floorplan.py failed on every perturbed item, as it must"

# Placement picture
place-image: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(BUILD_DIR)/objects
	$(OPENROAD) -python -exit flow/place_boxes.py $< $(BUILD_DIR)/objects/place_boxes.txt
	klayout -b -r flow/place_image.py -rd boxes=$(BUILD_DIR)/objects/place_boxes.txt -rd out=$(REPORTS)/place.png

clean-flow:
	rm -rf $(BUILD_DIR)

# Tests, own checks and sign-off
include flow/checks.mk
