# Self-contained constraints of each mode and corner for the chip, written by laypnr, and their check

# The same default as views.mk, which is included after this file so that it
# can list HANDOFF_SDC_VIEWS among its prerequisites.
VIEWS_BUILD ?= $(dir $(FLOW_BUILD))views
SDC_WORK := $(VIEWS_BUILD)/work/sdc
SDC_MODES := func shift capture
SDC_CORNERS ?= SS TT FF
SDC_THREADS ?= 1
SDC_DB := $(LAYOUT_DB)

# Scripts that the constraints source from outside constraints/, such as the sign-off installation's sdc.tcl
SDC_SCRIPTS := $(sort $(shell sed -n 's|^\s*source \(/[^ ]*\)\s*$$|\1|p' $(SDC_FILES)))

HANDOFF_SDC_VIEWS := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(mode)_$(corner).sdc))

.PHONY: handoff_sdc check_sdc
handoff_sdc: $(HANDOFF_SDC_VIEWS)

$(SDC_WORK)/inputs.sha: $(foreach corner,$(SDC_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).spef) FORCE
	$(call stamp,$@,$(SDC_DB) $(foreach corner,$(SDC_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).spef) $(SDC_FILES) $(SDC_SCRIPTS) \
	  $(FLOW_SCRIPTS) scripts/handoff_sdc.tcl,$(TOOL_VERSIONS))

# One mode and corner a session: viola_hpr_func_SS.sdc and so on
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(word 2,$(subst _, ,$(1)))
$(HANDOFF_SDC_VIEWS): $(VIEWS_BUILD)/$(TOP)_%.sdc: $(SDC_WORK)/inputs.sha
	THREADS=$(SDC_THREADS) SDC_MODE=$(call sdc_mode,$*) SDC_CORNER=$(call sdc_corner,$*) SDC_OUT=$@ \
	SDC_DB=$(SDC_DB) SDC_DB_SHA=$$(sha256sum $(SDC_DB) | cut -d ' ' -f 1) \
	SDC_SPEF=$(VIEWS_BUILD)/$(TOP)_$(call sdc_corner,$*).spef \
	$(RUN) sdc_$* $(SDC_WORK)/$*.log $(LAYPNR_RUN) scripts/handoff_sdc.tcl
	@grep '^handoff_sdc:' $(SDC_WORK)/$*.log

# Worst slack of each port group under the project's constraints and under the
# generated file, setup at SS and hold at FF, each in a session of its own
SDC_CHECK_DIR := $(SDC_WORK)/check
SDC_CHECK_NETLIST ?= $(LAYOUT_DIR)/$(TOP).v
SDC_CHECK_RUNS := $(foreach mode,$(SDC_MODES),$(mode)_SS $(mode)_FF)
SDC_CHECK_TABLES := $(foreach run,$(SDC_CHECK_RUNS),$(SDC_CHECK_DIR)/$(run).own.tsv $(SDC_CHECK_DIR)/$(run).generated.tsv)
sdc_delay = $(if $(filter SS,$(call sdc_corner,$(1))),max,min)
sdc_label = $(call sdc_mode,$(1)) $(call sdc_corner,$(1)) $(if $(filter SS,$(call sdc_corner,$(1))),setup,hold)

# $(call sdc_table,RUN,FILE,OWN)
define sdc_table
THREADS=$(SDC_THREADS) SDC_CHECK_CORNER=$(call sdc_corner,$(1)) SDC_CHECK_DELAY=$(call sdc_delay,$(1)) \
SDC_CHECK_FILE=$(2) SDC_CHECK_OWN=$(3) SDC_CHECK_TABLE=$@ SDC_CHECK_NETLIST=$(SDC_CHECK_NETLIST) \
SDC_CHECK_SPEF=$(VIEWS_BUILD)/$(TOP)_$(call sdc_corner,$(1)).spef \
$(RUN) check_sdc_$(notdir $(basename $@)) $(basename $@).log $(LAYPNR_RUN) scripts/check_sdc.tcl
endef

$(SDC_CHECK_DIR)/%.own.tsv: $(SDC_WORK)/inputs.sha FORCE
	$(call sdc_table,$*,constraints/$(call sdc_mode,$*).sdc,1)

$(SDC_CHECK_DIR)/%.generated.tsv: $(VIEWS_BUILD)/$(TOP)_%.sdc FORCE
	$(call sdc_table,$*,$<,0)

# The request inputs' setup budget 10 ps later, which the check must refuse
$(SDC_CHECK_DIR)/request_budget.sdc: $(VIEWS_BUILD)/$(TOP)_func_SS.sdc FORCE
	@mkdir -p $(dir $@)
	python3 tests/cases/sdc_request_budget.py $< $@

$(SDC_CHECK_DIR)/request_budget.tsv: $(SDC_CHECK_DIR)/request_budget.sdc
	$(call sdc_table,func_SS,$<,0)

check_sdc: $(SDC_CHECK_TABLES) $(SDC_CHECK_DIR)/request_budget.tsv
	@SDC_CHECK_PAIRS="$(foreach run,$(SDC_CHECK_RUNS),{$(call sdc_label,$(run))} $(SDC_CHECK_DIR)/$(run).own.tsv $(SDC_CHECK_DIR)/$(run).generated.tsv)" \
	$(LAYPNR_RUN) scripts/check_sdc.tcl > $(SDC_CHECK_DIR)/compare.log 2>&1; status=$$?; \
	grep '^check_sdc:' $(SDC_CHECK_DIR)/compare.log; \
	grep -q '^check_sdc: PASS$$' $(SDC_CHECK_DIR)/compare.log && [ $$status -eq 0 ] || exit 1
	@if SDC_CHECK_PAIRS="{func SS setup, case} $(SDC_CHECK_DIR)/func_SS.own.tsv $(SDC_CHECK_DIR)/request_budget.tsv" \
	    $(LAYPNR_RUN) scripts/check_sdc.tcl > $(SDC_CHECK_DIR)/request_budget_compare.log 2>&1; then \
	  echo "check_sdc: the request budget 10 ps later passed"; exit 1; fi
	@grep '^check_sdc: .* FAIL$$' $(SDC_CHECK_DIR)/request_budget_compare.log
	@test "$$(grep -c '^check_sdc: .* FAIL$$' $(SDC_CHECK_DIR)/request_budget_compare.log)" = 1 && \
	  grep -q '^check_sdc: func SS setup, case *requests input .* FAIL$$' $(SDC_CHECK_DIR)/request_budget_compare.log || \
	  { echo "check_sdc: the request budget 10 ps later failed other than in the request inputs alone"; exit 1; }
	@echo "check_sdc: the request budget 10 ps later is refused"
