# Hand-off views from the routed database, written by laypnr, and their read-back check

VIEWS_BUILD ?= $(dir $(FLOW_BUILD))views
VIEWS_WORK := $(VIEWS_BUILD)/work
VIEWS_CASES_DIR := $(VIEWS_WORK)/cases
VIEW_CORNERS := SS TT FF
# Shift mode is timed at the corners of the layout's shift scenes.
SHIFT_CORNERS := SS FF

VIEWS_NETLIST := $(VIEWS_BUILD)/$(TOP).v
VIEWS_CHAIN_MAP := $(VIEWS_BUILD)/$(TOP)_chains.tsv
VIEWS_CHAIN_SUMMARY := $(VIEWS_BUILD)/$(TOP)_chains.txt
VIEWS_SPARE_MAP := $(VIEWS_BUILD)/$(TOP)_spares.tsv
VIEWS_MANIFEST := $(VIEWS_BUILD)/MANIFEST.tsv
FUNC_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).lib)
SHIFT_MODELS := $(foreach corner,$(SHIFT_CORNERS),$(VIEWS_BUILD)/$(TOP)_shift_$(corner).lib)

VIEW_FILES := $(VIEWS_BUILD)/$(TOP).gds $(VIEWS_BUILD)/$(TOP).lef $(VIEWS_NETLIST) $(VIEWS_CHAIN_MAP) $(VIEWS_CHAIN_SUMMARY) $(VIEWS_SPARE_MAP) \
	$(FUNC_MODELS) $(SHIFT_MODELS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).spef)

# Constraints per mode
# tools/sdc.mk, read before this file, lists self-contained SDC views in
# HANDOFF_SDC_VIEWS. Without it the views carry copies of the func and shift
# constraints with every file that they source from constraints/.
HANDOFF_SDC := constraints/func.sdc constraints/shift.sdc
HANDOFF_SDC += $(shell sed -n 's|^source \(constraints/.*\.sdc\)$$|\1|p' $(HANDOFF_SDC))
SDC_COPIES := $(addprefix $(VIEWS_BUILD)/,$(sort $(HANDOFF_SDC)))
VIEW_SDC := $(or $(HANDOFF_SDC_VIEWS),$(SDC_COPIES))

.PHONY: views check_views views_cases check_spares
views: $(VIEW_FILES) $(VIEW_SDC) $(if $(HANDOFF_SDC_VIEWS),handoff_sdc) $(VIEWS_MANIFEST)

$(VIEWS_WORK)/inputs.sha: $(LAYOUT_DEF) FORCE
	$(call stamp,$@,$(LAYOUT_DB) $(LAYOUT_DIR)/$(TOP).v $(FLOW_SCRIPTS) flow/views.tcl $(SDC_FILES),$(TOOL_VERSIONS))

# GDS
$(VIEWS_BUILD)/$(TOP).gds: $(GDS)
	@mkdir -p $(dir $@)
	cp $(GDS) $@

# LEF abstract
$(VIEWS_BUILD)/$(TOP).lef: $(VIEWS_WORK)/inputs.sha
	VIEW=lef VIEWS_BUILD=$(VIEWS_BUILD) $(RUN) views_lef $(VIEWS_WORK)/lef.log $(LAYPNR_RUN) flow/views.tcl
	@grep '^views:' $(VIEWS_WORK)/lef.log

# Netlist and chain map
# The map of the routed database and the netlist are written in one session.
# make scan_final runs the chain check and the shift simulation on this very
# pair, in a make of its own where CHAIN_MAP names the map and the chain rule
# of tools/scan.mk stands for this one.
ifneq ($(CHAIN_MAP),$(VIEWS_CHAIN_MAP))
$(VIEWS_CHAIN_MAP) $(VIEWS_NETLIST) &: $(VIEWS_WORK)/inputs.sha $(LAYOUT_DB) flow/scan_map.tcl flow/scan_trace.tcl
	SCAN_DB=$(LAYOUT_DB) SCAN_MAP=$(VIEWS_CHAIN_MAP) SCAN_NETLIST=$(VIEWS_NETLIST) \
	$(RUN) views_chains $(VIEWS_WORK)/chains.log $(LAYPNR_RUN) flow/scan_map.tcl
	@grep '^scan_map:' $(VIEWS_WORK)/chains.log
endif
scan_final: $(VIEWS_CHAIN_MAP) $(VIEWS_NETLIST)

$(VIEWS_CHAIN_SUMMARY): $(VIEWS_CHAIN_MAP) $(VIEWS_WORK)/shift_$(firstword $(SHIFT_CORNERS))_clocks.tsv scripts/chain_summary.py
	python3 scripts/chain_summary.py --map $(VIEWS_CHAIN_MAP) --clocks $(word 2,$^) --out $@ --top $(TOP)

# Spare cell map, read from the finished database
$(VIEWS_SPARE_MAP): $(VIEWS_WORK)/inputs.sha $(LAYOUT_DB) scripts/spare_map.tcl
	SPARE_DB=$(LAYOUT_DB) SPARE_MAP=$@ SPARE_TOP=$(TOP) $(RUN) views_spares $(VIEWS_WORK)/spares.log $(LAYPNR_RUN) scripts/spare_map.tcl
	@grep '^spare_map:' $(VIEWS_WORK)/spares.log

# Constraints of the models
# A driving cell on a port would go into every arc of the model, and the
# chip's own driver would then count twice (25 ps at the clock port). So the
# models read func.sdc and shift.sdc with the driving cells of ports.sdc taken out.
$(VIEWS_WORK)/ports.sdc: $(VIEWS_WORK)/inputs.sha
	sed '/^set_driving_cell/d' constraints/ports.sdc > $@

$(VIEWS_WORK)/func.sdc $(VIEWS_WORK)/shift.sdc: $(VIEWS_WORK)/%.sdc: $(VIEWS_WORK)/ports.sdc
	sed 's|^source constraints/ports.sdc$$|source $(VIEWS_WORK)/ports.sdc|' constraints/$*.sdc > $@
	grep -q '^source $(VIEWS_WORK)/ports.sdc$$' $@
	grep -n set_driving_cell $@ $$(sed -n 's|^source ||p' $@); test $$? -eq 1

# SPEF and func model of each corner, in a session of its own
$(VIEWS_WORK)/func_%.lib $(VIEWS_BUILD)/$(TOP)_%.spef: $(VIEWS_WORK)/inputs.sha $(VIEWS_WORK)/func.sdc
	VIEW=func VIEW_CORNER=$* VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_SDC=$(VIEWS_WORK)/func.sdc \
	$(RUN) views_func_$* $(VIEWS_WORK)/func_$*.log $(LAYPNR_RUN) flow/views.tcl
	@grep '^views:\|^worst slack' $(VIEWS_WORK)/func_$*.log

# Shift model of each corner on the same SPEF, with the scan clocks as read
$(VIEWS_WORK)/shift_%.lib $(VIEWS_WORK)/shift_%_clocks.tsv: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/shift.sdc
	VIEW=shift VIEW_CORNER=$* VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_SDC=$(VIEWS_WORK)/shift.sdc \
	$(RUN) views_shift_$* $(VIEWS_WORK)/shift_$*.log $(LAYPNR_RUN) flow/views.tcl
	@grep '^views:\|^worst slack' $(VIEWS_WORK)/shift_$*.log

# Supply pins
# The model writer leaves out VDD and VSS, so they are added to its output.
$(FUNC_MODELS): $(VIEWS_BUILD)/$(TOP)_%.lib: $(VIEWS_WORK)/func_%.lib scripts/liberty_supplies.py
	python3 scripts/liberty_supplies.py $< $@

$(SHIFT_MODELS): $(VIEWS_BUILD)/$(TOP)_shift_%.lib: $(VIEWS_WORK)/shift_%.lib scripts/liberty_supplies.py
	python3 scripts/liberty_supplies.py $< $@

# Copies of the constraints as they are
$(SDC_COPIES): $(VIEWS_BUILD)/constraints/%.sdc: $(VIEWS_WORK)/inputs.sha
	@mkdir -p $(dir $@)
	cp constraints/$*.sdc $@

# Manifest, with the commit of the work tree at the time the views changed
$(VIEWS_MANIFEST): $(VIEW_FILES) $(VIEW_SDC) scripts/views_manifest.py
	$(if $(HANDOFF_SDC_VIEWS),rm -f $(filter-out $(HANDOFF_SDC_VIEWS),$(SDC_COPIES)); \
	  [ ! -d $(VIEWS_BUILD)/constraints ] || rmdir --ignore-fail-on-non-empty $(VIEWS_BUILD)/constraints)
	python3 scripts/views_manifest.py --dir $(VIEWS_BUILD) --out $@ --top $(TOP) $(VIEW_FILES) $(VIEW_SDC)

# Read-back of the spare map of a folder against its netlist and the finished
# DEF, logged in work/check_views_spares.log: $(call check_spares_in,FOLDER)
define check_spares_in
VIEWS_BUILD=$(1) VIEWS_TOP=$(TOP) VIEWS_DEF=$(LAYOUT_DEF) VIEWS_LEFS="$(KIT_LEFS)" \
$(RUN) check_views_spares $(1)/work/check_views_spares.log openroad -no_splash -no_init -exit scripts/check_spare_map.tcl > /dev/null
endef

# Read-back of every view in a folder, its logs in work/: $(call check_views_in,FOLDER)
# The block's views are read in one session, the spare map in another and
# each mode's models in a third and fourth.
define check_views_in
status=0; \
VIEWS_BUILD=$(1) VIEWS_TOP=$(TOP) VIEWS_KLAYOUT=$(KLAYOUT) \
$(RUN) check_views $(1)/work/check_views.log openroad -no_splash -no_init -exit scripts/check_views.tcl > /dev/null; \
$(call check_spares_in,$(1)); \
for mode in func shift; do \
  VIEWS_BUILD=$(1) VIEWS_TOP=$(TOP) VIEWS_MODE=$$mode VIEWS_CORNERS="$$([ $$mode = func ] && echo $(VIEW_CORNERS) || echo $(SHIFT_CORNERS))" \
  $(RUN) check_views_$$mode $(1)/work/check_views_$$mode.log openroad -no_splash -no_init -exit scripts/check_view_models.tcl > /dev/null; \
done; \
for log in check_views check_views_spares check_views_func check_views_shift; do \
  grep '^check_views:' $(1)/work/$$log.log || echo "check_views: FAIL, no findings in $(1)/work/$$log.log"; \
  grep -q '^check_views: PASS' $(1)/work/$$log.log || status=1; \
done; \
[ $$status -eq 0 ] && echo "check_views: PASS" || { echo "check_views: FAIL"; exit 1; }
endef

# Pins, supplies and arcs of the models against the netlist and across corners,
# the chain map against the netlist, the spare map against the netlist and the
# DEF, the GDS against the LEF and the manifest against the files; then the
# bad cases, which must fail
check_views: $(VIEWS_MANIFEST)
	@$(call check_views_in,$(VIEWS_BUILD))
	$(views_case)
	$(spares_case)

views_cases: $(VIEWS_MANIFEST)
	$(views_case)
	$(spares_case)

# The spare map and its bad case alone, which need only the map and the netlist
check_spares: $(VIEWS_SPARE_MAP) $(VIEWS_NETLIST)
	@status=0; $(call check_spares_in,$(VIEWS_BUILD)) || status=1; \
	grep '^check_views:' $(VIEWS_BUILD)/work/check_views_spares.log || echo "check_views: FAIL, no findings in $(VIEWS_BUILD)/work/check_views_spares.log"; \
	grep -q '^check_views: PASS' $(VIEWS_BUILD)/work/check_views_spares.log && [ $$status -eq 0 ]
	$(spares_case)

# A copy of the views whose shift model at FF has lost its ground pin, listed
# in the manifest with its own hash, so that only the supply check can refuse it
define views_case
python3 tests/cases/model_without_ground.py $(VIEWS_BUILD) $(VIEWS_CASES_DIR)/no_ground $(TOP)_shift_FF.lib
@if ( $(call check_views_in,$(VIEWS_CASES_DIR)/no_ground) ) > $(VIEWS_CASES_DIR)/no_ground.log 2>&1; then \
  echo "views_cases: check_views passed a model without its ground pin"; exit 1; fi
grep '^check_views: FAIL' $(VIEWS_CASES_DIR)/no_ground.log
grep -q '^check_views: FAIL $(TOP)_shift_FF.lib: .*VSS' $(VIEWS_CASES_DIR)/no_ground.log
test "$$(grep -c '^check_views: FAIL [^,]' $(VIEWS_CASES_DIR)/no_ground.log)" = 1
@echo "views_cases: the model without its ground pin refused"
endef

# Copies of the spare map in which one flop sits a site east of its place, or
# is called used while it is tied off, each beside a link to the netlist, so
# that the spare check can refuse it for that row alone
SPARE_CASE_CELL := spare_g07_DFFHQNx1_0
define spares_case
python3 tests/cases/spare_moved.py $(VIEWS_BUILD) $(VIEWS_CASES_DIR)/spare_moved $(TOP) $(SPARE_CASE_CELL)
@if ( $(call check_spares_in,$(VIEWS_CASES_DIR)/spare_moved) ) > $(VIEWS_CASES_DIR)/spare_moved.log 2>&1; then \
  echo "views_cases: check_views passed a spare map with a moved cell"; exit 1; fi
grep '^check_views: FAIL' $(VIEWS_CASES_DIR)/spare_moved/work/check_views_spares.log
grep -q '^check_views: FAIL $(TOP)_spares.tsv: 1 cells not where the DEF places them, such as $(SPARE_CASE_CELL) at' \
  $(VIEWS_CASES_DIR)/spare_moved/work/check_views_spares.log
test "$$(grep -c '^check_views: FAIL [^,]' $(VIEWS_CASES_DIR)/spare_moved/work/check_views_spares.log)" = 1
@echo "views_cases: the spare map with a moved cell refused"
python3 tests/cases/spare_marked_used.py $(VIEWS_BUILD) $(VIEWS_CASES_DIR)/spare_marked_used $(TOP) $(SPARE_CASE_CELL)
@if ( $(call check_spares_in,$(VIEWS_CASES_DIR)/spare_marked_used) ) > $(VIEWS_CASES_DIR)/spare_marked_used.log 2>&1; then \
  echo "views_cases: check_views passed a spare map that calls a tied-off cell used"; exit 1; fi
grep -q '^check_views: FAIL spare pins: 2 used in the map but tied off, such as $(SPARE_CASE_CELL) in' \
  $(VIEWS_CASES_DIR)/spare_marked_used/work/check_views_spares.log
test "$$(grep -c '^check_views: FAIL [^,]' $(VIEWS_CASES_DIR)/spare_marked_used/work/check_views_spares.log)" = 1
@echo "views_cases: the spare map that calls a tied-off cell used refused"
endef
