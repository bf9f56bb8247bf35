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
       $(SYNTH_VARS) $(FLOORPLAN_VARS) $(PDN_VARS) $(PLACE_VARS) $(REPAIR_VARS) $(CTS_VARS) $(ROUTE_VARS) \
       $(FINISH_VARS) $(ECO_VARS)
export FLOP_LIB_PLAIN := $(BUILD_DIR)/libs/$(notdir $(FLOP_LIB))

.PHONY: synth floorplan pdn place ci-place check-floorplan-fails place-image clean-flow FORCE \
        cts route finish gds final-timing eco views routed-image clock-tree check-clock-tree-fails
FORCE:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/5_2_route.odb
finish gds: $(BUILD_DIR)/6_final.gds
eco: $(BUILD_DIR)/7_eco.gds
views: $(BUILD_DIR)/views/$(DESIGN).lef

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
	$(call write_stamp,flow/floorplan.tcl flow/common.tcl $(SDC_FUNC) $< $(REPORTS)/synth_units.txt $(HELD_PINS),$(FLOORPLAN_VARS))

$(STAMPS)/pdn.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call write_stamp,flow/pdn.tcl flow/pdn_tap_buffers.tcl flow/common.tcl $<,$(PDN_VARS))

$(STAMPS)/global_place.sha: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call write_stamp,flow/global_place.tcl flow/scan_chains.tcl flow/scan_enable_tree.tcl flow/common.tcl $(SDC_FUNC) $<,$(PLACE_VARS))

$(STAMPS)/detail_place.sha: $(BUILD_DIR)/4_1_global.odb FORCE
	$(call write_stamp,flow/detail_place.tcl flow/common.tcl $(SDC_FUNC) $<,$(PLACE_VARS) $(REPAIR_VARS))

$(STAMPS)/cts.sha: $(BUILD_DIR)/4_place.odb FORCE
	$(call write_stamp,flow/cts.tcl flow/cts_shift.tcl flow/corners.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $<,$(PLACE_VARS) $(CTS_VARS))

$(STAMPS)/global_route.sha: $(BUILD_DIR)/5_cts.odb FORCE
	$(call write_stamp,flow/global_route.tcl flow/corners.tcl flow/common.tcl $(SDC_FUNC) $<,$(PLACE_VARS) $(CTS_VARS) $(ROUTE_VARS))

$(STAMPS)/detail_route.sha: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call write_stamp,flow/detail_route.tcl flow/common.tcl $<,$(ROUTE_VARS))

$(STAMPS)/finish.sha: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call write_stamp,flow/finish.tcl flow/common.tcl $<,$(FINISH_VARS))

$(STAMPS)/eco.sha: $(BUILD_DIR)/6_final.odb FORCE
	$(call write_stamp,flow/eco.tcl flow/corners.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $< $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef)),$(PLACE_VARS) $(CTS_VARS) $(ROUTE_VARS) $(FINISH_VARS) $(ECO_VARS))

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
	$(OPENROAD) -python -exit flow/region_report.py $@ $(REPORTS)/floorplan_regions.txt $(REPORTS)/place_regions.txt

# Clock tree, setup repair and hold repair at the fast corner, then hold repair in shift mode
$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log
	$(OPENROAD_RUN) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/5_cts_shift.log

# Global routing with repair on its parasitics
$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/global_route.sha
	$(OPENROAD_RUN) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# Detailed routing
$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/detail_route.sha
	$(OPENROAD_RUN) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Fill, final checks, netlist, DEF and parasitics
$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.sha
	$(OPENROAD_RUN) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

# Stream a DEF to GDS with the platform's layer map, cells kept as instances. The technology file
# names its LEFs relative to the DEF's folder, so it is written for the build folder.
define stream_gds
	@mkdir -p $(BUILD_DIR)/objects
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD_DIR)/objects/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(BUILD_DIR) > /dev/null
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1) \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$(2) -rd tech_file=$(BUILD_DIR)/objects/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/$(notdir $(2)).log
endef

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(call stream_gds,$(BUILD_DIR)/6_final.def,$@)

# Timing of the final layout, one session for each mode and corner
TIMING_VIEWS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(mode)_$(corner)))
final-timing: $(foreach view,$(TIMING_VIEWS),$(REPORTS)/6_final_$(view).summary)
	@cat $^

$(REPORTS)/6_final_%.summary: $(BUILD_DIR)/6_final.odb
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DATABASE_NAME=6_final.odb \
	  SPEF_NAME=6_final.spef $(OPENROAD_RUN) flow/report_corner.tcl > $(LOGS)/6_final_$*.log 2>&1

# ECO on the routed layout, one pass for each mode. A pass that stops with exit code 3 has named a net
# whose pin the router lost, and runs again from its input, at most three times.
define eco_pass
	rm -f $(BUILD_DIR)/objects/eco_$(1)_reroute_nets.txt
	for attempt in 1 2 3 4; do \
	  ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_REROUTE_NETS=$(BUILD_DIR)/objects/eco_$(1)_reroute_nets.txt \
	    $(4) $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/$(5).log 2>&1; status=$$?; \
	  cat $(LOGS)/$(5).log >> $(LOGS)/$(5)_attempts.log; tail -40 $(LOGS)/$(5).log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then echo "ECO: $(1) pass failed"; exit 1; fi; \
	done
endef

$(BUILD_DIR)/7_eco.odb: $(STAMPS)/eco.sha
	@mkdir -p $(BUILD_DIR)/objects
	rm -f $(LOGS)/7_1_eco_func_attempts.log $(LOGS)/7_eco_attempts.log
	$(call eco_pass,func,6_final,objects/7_1_eco_func,,7_1_eco_func)
	$(call eco_pass,shift,objects/7_1_eco_func,7_eco,ECO_SPEF_DIR=,7_eco)

$(BUILD_DIR)/7_eco.gds: $(BUILD_DIR)/7_eco.odb
	$(call stream_gds,$(BUILD_DIR)/7_eco.def,$@)

# Clock tree check at each corner, on the ECO layout with its parasitics
CLOCK_TREE_DB   ?= $(BUILD_DIR)/7_eco.odb
CLOCK_TREE_SPEF ?= $(BUILD_DIR)/7_eco.spef
clock-tree: $(CLOCK_TREE_DB)
	for corner in ss tt ff; do \
	  DATABASE=$(CLOCK_TREE_DB) SPEF=$(CLOCK_TREE_SPEF) CORNER=$$corner $(OPENROAD) -exit -no_init -no_splash \
	    scripts/clock_tree.tcl 2>&1 | tee $(LOGS)/clock_tree_$$corner.log || exit 1; done

# The clock tree check must fail on the placed layout, whose clocks are ideal, and on a limit
# tightened below the tree's skew
check-clock-tree-fails: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/5_cts.odb
	if DATABASE=$(BUILD_DIR)/4_place.odb CORNER=ss $(OPENROAD) -exit -no_init -no_splash scripts/clock_tree.tcl \
	  2>&1 | tee $(LOGS)/clock_tree_fails_ideal.log; then echo "clock_tree.tcl passed ideal clocks"; exit 1; fi
	grep -q "FAIL clk_core has no propagated tree" $(LOGS)/clock_tree_fails_ideal.log
	if DATABASE=$(BUILD_DIR)/5_cts.odb CORNER=ss MAX_SKEW_PS=5 $(OPENROAD) -exit -no_init -no_splash \
	  scripts/clock_tree.tcl 2>&1 | tee $(LOGS)/clock_tree_fails_skew.log; then \
	  echo "clock_tree.tcl passed a 5 ps skew limit"; exit 1; fi
	grep -q "FAIL clk_core skew .* over 5 ps" $(LOGS)/clock_tree_fails_skew.log
	@echo "clock_tree.tcl failed on ideal clocks and on a tightened limit, as it must"

# Routed layout picture of the ECO layout
ROUTED_IMAGE ?= runs/routed.png
routed-image: $(BUILD_DIR)/7_eco.gds
	klayout -b -r flow/route_image.py -rd gds=$< -rd out=$(ROUTED_IMAGE)

# CI: through global placement, then the checks that must hold there
ci-place: $(BUILD_DIR)/4_1_global.odb
	CI_MODE=func $(OPENROAD_RUN) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_place_func.log
	CI_MODE=shift $(OPENROAD_RUN) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_place_shift.log
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD_DIR)/4_1_global.odb
	DATABASE=$(BUILD_DIR)/2_floorplan.odb MIN_PERCENT=53.5 MAX_PERCENT=54.5 $(OPENROAD) -exit -no_init -no_splash \
	  scripts/utilization.tcl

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
	@for fault in "pins face west, away" "scan_out\[0\] is on the west edge" "chain" "CORE_UTILIZATION is 60" "4.880:1" \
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
include flow/handoff.mk
