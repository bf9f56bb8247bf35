# Tests, own checks and sign-off targets

SIGNOFF_CONFIG := signoff/pcs_monitor.toml
SIGNOFF_CORES  ?= 6
SIGNOFF_RUN     = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
OWN_CHECKS     := $(BUILD_DIR)/own_checks

.PHONY: ci model-test bench-signoff reset-x early-place own-checks own-checks-fail signoff

# CI: the README's test command
ci: model-test reset-x bench-signoff ci-place early-place
	@echo "ci: every step passed"

# Reference model and its cases
model-test:
	$(PYTHON) tests/model/pcs_model.py --self-test
	$(PYTHON) tests/cases/generate.py --check

# Bench, coverage and mutants on the RTL
bench-signoff:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants --out build/signoff/ci_function

# Four-state reset simulation
reset-x:
	scripts/reset_x.sh

# Constraints and taps on the globally placed database
early-place: $(BUILD_DIR)/4_1_global.odb
	$(SIGNOFF_RUN) --early $(BUILD_DIR)/4_1_global.odb --out build/signoff/ci_early
