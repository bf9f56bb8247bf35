# Tests, own checks and sign-off targets

SIGNOFF_CONFIG := signoff/pcs_monitor.toml
SIGNOFF_CORES  ?= 6
SIGNOFF_RUN     = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
# Set to --record to renew runs/signoff.csv from the whole run
SIGNOFF_RECORD ?=
OWN_CHECKS     := $(BUILD_DIR)/own_checks

.PHONY: ci model-test bump-sources bump-sources-check bench-signoff reset-x early-place own-checks own-checks-fail signoff \
        release-signoff

# CI: the README's test command
ci: model-test bump-sources-check reset-x trigger-bound-fails bench-signoff ci-place early-place
	@echo "ci: every step passed"

# Reference model and its cases
model-test:
	$(PYTHON) tests/model/pcs_model.py --self-test
	$(PYTHON) tests/cases/generate.py --check

# Supply feed points, generated from the power grid settings
bump-sources:
	$(PYTHON) flow/bump_sources.py signoff/pcs_monitor.bumps.toml

bump-sources-check:
	$(PYTHON) flow/bump_sources.py --check signoff/pcs_monitor.bumps.toml

# Bench, coverage and mutants on the RTL
bench-signoff:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Four-state reset simulation
reset-x:
	scripts/reset_x.sh

# Constraints and taps on the globally placed database
early-place: $(BUILD_DIR)/4_1_global.odb
	$(SIGNOFF_RUN) --early $(BUILD_DIR)/4_1_global.odb --out build/signoff/ci_early

# The project's own checks on the final layout
FINAL_DB     ?= $(BUILD_DIR)/7_eco.odb
FLOORPLAN_DB := $(BUILD_DIR)/2_floorplan.odb
own-checks: $(FINAL_DB) $(FLOORPLAN_DB)
	OWN_CHECKS_DIR=$(OWN_CHECKS) scripts/own_checks.sh $(FINAL_DB) $(FLOORPLAN_DB)

# Each own check must fail on a bad input
own-checks-fail: $(FLOORPLAN_DB) $(BUILD_DIR)/4_place.odb
	@mkdir -p $(OWN_CHECKS)
	! DATABASE=$(FLOORPLAN_DB) MIN_PERCENT=55 MAX_PERCENT=60 $(OPENROAD) -exit -no_init -no_splash scripts/utilization.tcl
	! DATABASE=$(BUILD_DIR)/4_place.odb MAX_PERCENT=1 HOLD_PATTERN='^place[0-9]+$$' $(OPENROAD) -exit -no_init -no_splash scripts/hold_share.tcl
	! DATABASE=$(BUILD_DIR)/4_place.odb MAX_PERCENT=0.1 $(OPENROAD) -exit -no_init -no_splash scripts/vt_share.tcl
	! scripts/scan_shift.sh --break-chain 3 $(BUILD_DIR)/4_place.odb
	! scripts/reset_x.sh +check_from_start
	$(MAKE) check-clock-tree-fails
	! DATABASE=$(FINAL_DB) OUT_DIR=$(OWN_CHECKS)/route_markers_fails RULE_ON_EVERY_CLOCK=1 $(OPENROAD) -exit -no_init \
	  -no_splash -threads 4 scripts/route_markers.tcl
	@echo "own-checks-fail: every own check failed on its bad input, as it must"

# Whole sign-off of the final layout, then the own checks. Both always run and both verdicts are kept.
signoff: release-signoff

release-signoff: eco views
	@status=0; \
	$(SIGNOFF_RUN) -D build=$(BUILD_DIR) -D stage=7_eco $(SIGNOFF_RECORD) 2>&1 | tee $(BUILD_DIR)/signoff.log \
	  || status=1; \
	OWN_CHECKS_DIR=$(OWN_CHECKS) scripts/own_checks.sh $(FINAL_DB) $(FLOORPLAN_DB) 2>&1 \
	  | tee $(BUILD_DIR)/own_checks.log || status=$$((status | 2)); \
	tail -1 $(BUILD_DIR)/signoff.log; \
	cat $(OWN_CHECKS)/summary.txt || status=$$((status | 2)); \
	case $$status in \
	  0) echo "signoff: sign-off and own checks passed";; \
	  1) echo "signoff: FAIL in the sign-off run"; exit 1;; \
	  2) echo "signoff: FAIL in the own checks"; exit 1;; \
	  *) echo "signoff: FAIL in the sign-off run and in the own checks"; exit 1;; \
	esac

# The trigger latency assertion must fire on a copy of the RTL with one more trigger stage
.PHONY: trigger-bound-fails
trigger-bound-fails:
	scripts/trigger_bound_fails.sh

# Workload power by unit and kind, from a sign-off run's activity and typical parasitics
POWER_DB       ?= $(FINAL_DB)
POWER_SIGNOFF  ?= build/signoff/pcs_monitor
POWER_REPORT   ?= $(REPORTS)/power_split.txt
.PHONY: power-split
power-split: $(POWER_DB)
	@mkdir -p $(dir $(POWER_REPORT))
	DATABASE=$(POWER_DB) SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl \
	  OUTPUT=$(POWER_REPORT) $(OPENROAD_RUN) flow/power_split.tcl 2>&1 | tee $(LOGS)/power_split.log
