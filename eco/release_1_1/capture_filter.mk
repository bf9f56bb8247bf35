# Release 1.1: the capture error filter, as an ECO on release 1.0's final layout

ECO_BUILD    := build/capture_filter
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := eco/capture_filter_rtl.patch eco/capture_filter_bench.patch
ECO_CONFIG   := signoff/pcs_monitor_capture_filter.toml
ECO_START    := $(BUILD_DIR)/7_eco
ECO_FINAL_DB := $(ECO_BUILD)/8_eco.odb
ECO_OWN      := $(ECO_BUILD)/own_checks
ECO_RUN       = BUILD_DIR=$(ECO_BUILD) $(OPENROAD_RUN) flow/capture_filter_eco.tcl
# Hold buffers of the flow, of release 1.0's ECO passes and of this ECO's passes
ECO_HOLD_PATTERN := ^(eco_(func|shift)_|eco_filter_(func|shift)_)?hold[0-9]+$$

.PHONY: eco-source eco-synth capture-filter capture-filter-gds eco-function eco-own-checks eco-signoff eco-handoff

# Patched copy of the RTL, testbench and model. Files whose content is unchanged keep their dates.
eco-source:
	$(PYTHON) flow/eco_source.py $(ECO_SRC) $(ECO_PATCHES)

$(ECO_SRC)/design.json: eco-source

# Synthesis of the patched copy, the sign-off's reference for equivalence
eco-synth: eco-source
	$(MAKE) synth BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_SRC)/design.json

# The ECO stage: the edit, then a repair pass in each mode, on release 1.0's final layout
$(STAMPS)/capture_filter.sha: $(ECO_START).odb FORCE
	$(call write_stamp,flow/capture_filter_eco.tcl flow/corners.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $< \
	  $(ECO_START).spef,$(PLACE_VARS) $(CTS_VARS) $(ROUTE_VARS) $(FINISH_VARS) $(ECO_VARS))

$(ECO_FINAL_DB): $(STAMPS)/capture_filter.sha
	@mkdir -p $(ECO_BUILD)/objects $(ECO_BUILD)/logs
	ECO_STEP=edit ECO_INPUT=$(ECO_START) ECO_OUTPUT=$(ECO_BUILD)/objects/8_1_edit $(ECO_RUN) 2>&1 \
	  | tee $(ECO_BUILD)/logs/8_1_edit.log
	ECO_STEP=func ECO_INPUT=$(ECO_BUILD)/objects/8_1_edit ECO_OUTPUT=$(ECO_BUILD)/objects/8_2_func $(ECO_RUN) 2>&1 \
	  | tee $(ECO_BUILD)/logs/8_2_func.log
	ECO_STEP=shift ECO_INPUT=$(ECO_BUILD)/objects/8_2_func ECO_OUTPUT=$(ECO_BUILD)/8_eco $(ECO_RUN) 2>&1 \
	  | tee $(ECO_BUILD)/logs/8_eco.log

# Stream the ECO layout as release 1.0's is streamed, with the technology file written for the
# ECO's folder, since its LEF paths count from the DEF's folder
$(ECO_BUILD)/8_eco.gds: $(ECO_FINAL_DB)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(ECO_BUILD)/objects/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(ECO_BUILD) > /dev/null
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_BUILD)/8_eco.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/objects/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/logs/8_eco.gds.log

capture-filter: $(ECO_FINAL_DB)
capture-filter-gds: $(ECO_BUILD)/8_eco.gds eco-synth

# Bench, coverage and mutants on the patched copy
eco-function: eco-source
	$(SIGNOFF_ECO_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco_function

SIGNOFF_ECO_RUN = signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES)

# The project's own checks on the ECO layout; the reset simulation runs on the patched RTL
eco-own-checks: $(ECO_FINAL_DB) $(FLOORPLAN_DB) eco-source
	OWN_CHECKS_DIR=$(ECO_OWN) SCAN_SHIFT_DIR=$(ECO_BUILD)/scan RESET_X_DIR=$(ECO_BUILD)/reset_x \
	  RESET_X_DESIGN=$(ECO_SRC)/design.json HOLD_PATTERN='$(ECO_HOLD_PATTERN)' \
	  scripts/own_checks.sh $(ECO_FINAL_DB) $(FLOORPLAN_DB)

# Whole sign-off of the ECO layout, then its own checks; both verdicts are kept
eco-signoff: capture-filter-gds
	@status=0; \
	$(SIGNOFF_ECO_RUN) $(SIGNOFF_RECORD) 2>&1 | tee $(ECO_BUILD)/signoff.log || status=1; \
	$(MAKE) eco-own-checks 2>&1 | tee $(ECO_BUILD)/own_checks.log || status=$$((status | 2)); \
	tail -1 $(ECO_BUILD)/signoff.log; \
	cat $(ECO_OWN)/summary.txt || status=$$((status | 2)); \
	case $$status in \
	  0) echo "eco-signoff: sign-off and own checks passed";; \
	  1) echo "eco-signoff: FAIL in the sign-off run"; exit 1;; \
	  2) echo "eco-signoff: FAIL in the own checks"; exit 1;; \
	  *) echo "eco-signoff: FAIL in the sign-off run and in the own checks"; exit 1;; \
	esac

# Hand-off folder of release 1.1. The hand-off rules read a build folder whose final layout is named
# 7_eco, so the ECO layout and its verdicts are copied into a folder of that shape, and make is told
# that its layout is up to date (-o), so that none of release 1.0's stages runs there.
ECO_HANDOFF_BUILD := $(ECO_BUILD)/handoff_build
eco-handoff: capture-filter-gds
	@test -f $(ECO_BUILD)/signoff.log -a -s $(ECO_OWN)/summary.txt || { echo "eco-handoff: run make eco-signoff first"; exit 1; }
	mkdir -p $(ECO_HANDOFF_BUILD)/own_checks
	for extension in odb def v spef gds; do cp -p $(ECO_BUILD)/8_eco.$$extension $(ECO_HANDOFF_BUILD)/7_eco.$$extension; done
	cp $(ECO_BUILD)/signoff.log $(ECO_HANDOFF_BUILD)/signoff.log
	cp $(ECO_OWN)/summary.txt $(ECO_HANDOFF_BUILD)/own_checks/summary.txt
	$(MAKE) handoff BUILD_DIR=$(ECO_HANDOFF_BUILD) -o $(ECO_HANDOFF_BUILD)/7_eco.odb -o $(ECO_HANDOFF_BUILD)/7_eco.gds
