# Hand-off views, the hand-off folder and the stand-alone SDC check

VIEWS         := $(BUILD_DIR)/views
HANDOFF       := $(BUILD_DIR)/handoff
SDC_OBJECTS   := $(BUILD_DIR)/objects/sdc
VIEW_SDCS     := $(foreach view,$(TIMING_VIEWS),$(VIEWS)/$(DESIGN)_$(view).sdc)
VIEW_LIBS     := $(VIEW_SDCS:.sdc=.lib)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(DESIGN).odb $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef \
                   $(notdir $(VIEW_SDCS) $(VIEW_LIBS)) signoff.log own_checks_summary.txt)
SDC_CHECKS    := $(addprefix sdc-check-,$(TIMING_VIEWS))
view_mode      = $(word 1,$(subst _, ,$(1)))
view_corner    = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff sdc-check sdc-check-fails $(SDC_CHECKS)

# Views of the ECO layout: abstract, netlist and parasitics once, and the constraints and a timing
# model for each mode and corner
views: $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEW_SDCS) $(VIEW_LIBS)

$(VIEWS)/$(DESIGN).lef: $(BUILD_DIR)/7_eco.odb flow/abstract.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	$(OPENROAD_RUN) flow/abstract.tcl 2>&1 | tee $(LOGS)/views_abstract.log

# The ECO writes the netlist and the extraction beside its database
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef &: $(BUILD_DIR)/7_eco.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD_DIR)/7_eco.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD_DIR)/7_eco.spef $(VIEWS)/$(DESIGN).spef

# Stand-alone SDC of one mode at one corner, resolved in a session that reads the flow's SDC, and
# that session's dump of the constraints it read
$(VIEWS)/$(DESIGN)_%.sdc $(SDC_OBJECTS)/%_flow.sdc: $(BUILD_DIR)/7_eco.odb flow/handoff_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(VIEWS) $(LOGS)
	MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) $(OPENROAD_RUN) flow/handoff_sdc.tcl 2>&1 \
	  | tee $(LOGS)/views_sdc_$*.log

# Timing model of one mode at one corner, in a session of its own so that no other corner's
# delays enter it
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.sdc flow/views.tcl
	MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) $(OPENROAD_RUN) flow/views.tcl 2>&1 \
	  | tee $(LOGS)/views_$*.log

# Hand-off folder
$(HANDOFF)/$(DESIGN).odb: $(BUILD_DIR)/7_eco.odb
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).gds: $(BUILD_DIR)/7_eco.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(HANDOFF)
	cp $< $@

# The sign-off report and the own checks' summary must be passing verdicts on this layout. They are
# checked at every run, so that a missing, older or failing one stops the hand-off.
$(HANDOFF)/signoff.log: $(BUILD_DIR)/7_eco.odb FORCE
	@mkdir -p $(HANDOFF)
	@test -f $(BUILD_DIR)/signoff.log || { echo "handoff: $(BUILD_DIR)/signoff.log is missing, run make signoff"; exit 1; }
	@test $(BUILD_DIR)/signoff.log -nt $(BUILD_DIR)/7_eco.odb || \
	  { echo "handoff: $(BUILD_DIR)/signoff.log is older than 7_eco.odb, run make signoff"; exit 1; }
	@tail -1 $(BUILD_DIR)/signoff.log | grep -q '^SIGNOFF PASS ' || \
	  { echo "handoff: the sign-off did not pass: $$(tail -1 $(BUILD_DIR)/signoff.log)"; exit 1; }
	cp $(BUILD_DIR)/signoff.log $@

$(HANDOFF)/own_checks_summary.txt: $(BUILD_DIR)/7_eco.odb FORCE
	@mkdir -p $(HANDOFF)
	@test -s $(OWN_CHECKS)/summary.txt || { echo "handoff: $(OWN_CHECKS)/summary.txt is missing, run make signoff"; exit 1; }
	@test $(OWN_CHECKS)/summary.txt -nt $(BUILD_DIR)/7_eco.odb || \
	  { echo "handoff: $(OWN_CHECKS)/summary.txt is older than 7_eco.odb, run make signoff"; exit 1; }
	@! grep -v ' PASS$$' $(OWN_CHECKS)/summary.txt || { echo "handoff: an own check did not pass"; exit 1; }
	cp $(OWN_CHECKS)/summary.txt $@

# Every file of the folder, checked, with its checksum
handoff: eco views $(HANDOFF_FILES) sdc-check
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files and SHA256SUMS in $(HANDOFF)"

# The flow's own timing report of the ECO layout, one session for each mode and corner
$(REPORTS)/7_eco_%.summary: $(BUILD_DIR)/7_eco.odb flow/report_corner.tcl
	@mkdir -p $(LOGS)
	MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) DATABASE_NAME=7_eco.odb SPEF_NAME=7_eco.spef \
	  $(OPENROAD_RUN) flow/report_corner.tcl > $(LOGS)/7_eco_$*.log 2>&1
	@cat $@

# Stand-alone SDC check: each hand-off SDC in a fresh session with the hand-off layout, its
# parasitics and the corner's Liberty only, against the flow's report and the constraints that the
# flow's session read. Both sessions' counts of timed endpoints must equal the sign-off's, from its
# run on the same layout.
SIGNOFF_OUT ?= build/signoff/pcs_monitor
define check_sdc
$(PYTHON) flow/sdc_check.py --label $(1) --mode $(call view_mode,$(1)) --corner $(call view_corner,$(1)) --sdc $(2) \
	  --database $(HANDOFF)/$(DESIGN).odb --spef $(HANDOFF)/$(DESIGN).spef \
	  --flow-summary $(REPORTS)/7_eco_$(1).summary --flow-dump $(SDC_OBJECTS)/$(1)_flow.sdc \
	  --signoff $(4) --output $(SDC_OBJECTS)/$(3) --log $(LOGS)/$(3).log --openroad $(OPENROAD) --threads $(THREADS)
endef

sdc-check: $(SDC_CHECKS)
	@echo "sdc-check: every stand-alone SDC gave the flow's slacks and constraints, and the sign-off's timed endpoints"

$(SDC_CHECKS): sdc-check-%: $(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/$(DESIGN)_%.sdc \
                            $(REPORTS)/7_eco_%.summary $(SDC_OBJECTS)/%_flow.sdc
	@mkdir -p $(SDC_OBJECTS) $(LOGS)
	$(call check_sdc,$*,$(HANDOFF)/$(DESIGN)_$*.sdc,sdc_check_$*,$(SIGNOFF_OUT))

# The check must fail on a copy of the functional SDC at SS whose clk_core setup uncertainty is
# 1 ps larger, on a copy of the shift SDC at SS that holds scan_en in place of the scan flops' SE
# pins, and without the sign-off's output
sdc-check-fails: $(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/$(DESIGN)_func_ss.sdc \
                 $(HANDOFF)/$(DESIGN)_shift_ss.sdc $(REPORTS)/7_eco_func_ss.summary $(REPORTS)/7_eco_shift_ss.summary \
                 $(SDC_OBJECTS)/func_ss_flow.sdc $(SDC_OBJECTS)/shift_ss_flow.sdc
	@mkdir -p $(SDC_OBJECTS) $(LOGS)
	sed 's/^set_clock_uncertainty -setup 25 \[get_clocks clk_core\]$$/set_clock_uncertainty -setup 26 [get_clocks clk_core]/' \
	  $(HANDOFF)/$(DESIGN)_func_ss.sdc > $(SDC_OBJECTS)/func_ss_perturbed.sdc
	@! cmp -s $(HANDOFF)/$(DESIGN)_func_ss.sdc $(SDC_OBJECTS)/func_ss_perturbed.sdc || \
	  { echo "sdc-check-fails: the perturbation did not apply"; exit 1; }
	if $(call check_sdc,func_ss,$(SDC_OBJECTS)/func_ss_perturbed.sdc,sdc_check_perturbed,$(SIGNOFF_OUT)) \
	  | tee $(LOGS)/sdc_check_fails.log; then echo "sdc-check passed a perturbed SDC"; exit 1; fi
	grep -q "FAIL func_ss setup WNS" $(LOGS)/sdc_check_fails.log
	grep -q "FAIL func_ss constraints" $(LOGS)/sdc_check_fails.log
	sed 's/^set_case_analysis 1 \[get_pins {.*\/SE}\]$$/set_case_analysis 1 [get_ports scan_en]/' \
	  $(HANDOFF)/$(DESIGN)_shift_ss.sdc > $(SDC_OBJECTS)/shift_ss_port_held.sdc
	@! cmp -s $(HANDOFF)/$(DESIGN)_shift_ss.sdc $(SDC_OBJECTS)/shift_ss_port_held.sdc || \
	  { echo "sdc-check-fails: the port hold did not apply"; exit 1; }
	if $(call check_sdc,shift_ss,$(SDC_OBJECTS)/shift_ss_port_held.sdc,sdc_check_port_held,$(SIGNOFF_OUT)) \
	  | tee $(LOGS)/sdc_check_fails_port_held.log; then echo "sdc-check passed a port-held shift SDC"; exit 1; fi
	grep -q "FAIL shift_ss timed endpoints: sign-off [0-9]*, flow [0-9]*, stand-alone" $(LOGS)/sdc_check_fails_port_held.log
	if $(call check_sdc,shift_ss,$(HANDOFF)/$(DESIGN)_shift_ss.sdc,sdc_check_no_signoff,$(SDC_OBJECTS)/no_signoff) \
	  | tee $(LOGS)/sdc_check_fails_no_signoff.log; then echo "sdc-check passed without the sign-off's output"; exit 1; fi
	grep -q "FAIL shift_ss timed endpoints: the sign-off's count cannot be read" $(LOGS)/sdc_check_fails_no_signoff.log
	@echo "sdc-check failed on the perturbed SDC, the port-held SDC and a missing sign-off, as it must"
