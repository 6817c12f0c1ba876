# Hand-off views from the routed database, written by laypnr, and their read-back check

VIEWS_BUILD ?= $(dir $(FLOW_BUILD))views
VIEWS_WORK := $(VIEWS_BUILD)/work
VIEW_CORNERS := SS TT FF

# The func and shift constraints with every file that they source from constraints/
HANDOFF_SDC := constraints/func.sdc constraints/shift.sdc
HANDOFF_SDC += $(shell sed -n 's|^source \(constraints/.*\.sdc\)$$|\1|p' $(HANDOFF_SDC))

VIEW_FILES := $(VIEWS_BUILD)/$(TOP).lef $(VIEWS_BUILD)/$(TOP).v $(addprefix $(VIEWS_BUILD)/,$(sort $(HANDOFF_SDC))) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/$(TOP)_$(corner).lib $(VIEWS_BUILD)/$(TOP)_$(corner).spef)

.PHONY: views check_views
views: $(VIEW_FILES)

$(VIEWS_WORK)/inputs.sha: $(ROUTE_DEF) FORCE
	$(call stamp,$@,$(ROUTE_DIR)/route.odb $(ROUTE_DIR)/$(TOP).v $(FLOW_SCRIPTS) flow/views.tcl $(SDC_FILES),$(TOOL_VERSIONS))

# LEF abstract
$(VIEWS_BUILD)/$(TOP).lef: $(VIEWS_WORK)/inputs.sha
	VIEW=lef VIEWS_BUILD=$(VIEWS_BUILD) $(RUN) views_lef $(VIEWS_WORK)/lef.log $(LAYPNR_RUN) flow/views.tcl
	@grep '^views:' $(VIEWS_WORK)/lef.log

# Constraints of the models
# A driving cell on a port would go into every arc of the model, and the
# chip's own driver would then count twice (25 ps at the clock port). So the
# models read func.sdc with the driving cells of ports.sdc taken out.
$(VIEWS_WORK)/func.sdc: $(VIEWS_WORK)/inputs.sha
	sed '/^set_driving_cell/d' constraints/ports.sdc > $(VIEWS_WORK)/ports.sdc
	sed 's|^source constraints/ports.sdc$$|source $(VIEWS_WORK)/ports.sdc|' constraints/func.sdc > $@
	grep -q '^source $(VIEWS_WORK)/ports.sdc$$' $@
	grep -n set_driving_cell $@ $$(sed -n 's|^source ||p' $@); test $$? -eq 1

# SPEF and Liberty model of each corner, in a session of its own
$(VIEWS_BUILD)/$(TOP)_%.lib $(VIEWS_BUILD)/$(TOP)_%.spef: $(VIEWS_WORK)/inputs.sha $(VIEWS_WORK)/func.sdc
	VIEW=$* VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_SDC=$(VIEWS_WORK)/func.sdc \
	$(RUN) views_$* $(VIEWS_WORK)/$*.log $(LAYPNR_RUN) flow/views.tcl
	@grep '^views:\|^worst slack' $(VIEWS_WORK)/$*.log

# Netlist and constraints as they are
$(VIEWS_BUILD)/$(TOP).v: $(VIEWS_WORK)/inputs.sha
	cp $(ROUTE_DIR)/$(TOP).v $@

$(VIEWS_BUILD)/constraints/%.sdc: $(VIEWS_WORK)/inputs.sha
	@mkdir -p $(dir $@)
	cp constraints/$*.sdc $@

# Pins of the LEF and of each model against the netlist, and the clock-to-output
# of each corner against every faster one
check_views: $(VIEW_FILES)
	@VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_TOP=$(TOP) VIEWS_CORNERS="$(VIEW_CORNERS)" \
	$(RUN) check_views $(VIEWS_WORK)/check_views.log openroad -no_splash -no_init -exit scripts/check_views.tcl; \
	status=$$?; grep '^check_views:' $(VIEWS_WORK)/check_views.log; \
	grep -q '^check_views: PASS' $(VIEWS_WORK)/check_views.log && exit $$status || exit 1
