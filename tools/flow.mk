# Command lines of gatesyn, laypnr and eqcheck for each stage of the flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
LAYPNR_RUN = env FLOW_HOOKS=tools/laypnr_hooks.tcl $(LAYPNR) -exit
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) --version 2>&1 | head -1)

# LANES is the RTL's default unless given (make synth LANES=1).
LANES ?=
# Leakage weight of the faster thresholds: low enough for LVT on late paths,
# and SLVT stays far under a quarter of the cells
SYNTH_LEAK_PRICE ?= 0.1

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl scripts/unit_cells.tcl $(SDC_FILES),$(TOOL_VERSIONS) LANES=$(LANES) leak=$(SYNTH_LEAK_PRICE))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no source files in $(DESIGN_JSON)"; exit 1; }
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDES)" \
	SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" SYNTH_SDC=constraints/func.sdc SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(RUN) synth $(SYNTH_DIR)/synth.log $(GATESYN) tools/synth.tcl
	@grep 'FLOW-040' $(SYNTH_DIR)/synth.log
	$(RUN) units $(SYNTH_DIR)/units.log $(LAYPNR_RUN) scripts/unit_cells.tcl
	@cat $(SYNTH_DIR)/units.rpt

# Floorplan and scan flops
$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl,$(TOOL_VERSIONS))

$(FLOORPLAN_DIR)/scan.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(RUN) floorplan $(FLOORPLAN_DIR)/floorplan.log $(LAYPNR_RUN) flow/floorplan.tcl
	@grep '^floorplan:' $(FLOORPLAN_DIR)/floorplan.log
	$(RUN) scan_swap $(FLOORPLAN_DIR)/scan_swap.log $(LAYPNR_RUN) flow/scan_swap.tcl
	@grep '^scan_swap:' $(FLOORPLAN_DIR)/scan_swap.log

# Power grid
$(PDN_DIR)/inputs.sha: $(FLOORPLAN_DIR)/scan.odb FORCE
	$(call stamp,$@,$(FLOORPLAN_DIR)/scan.odb $(FLOW_SCRIPTS) flow/pdn.tcl,$(TOOL_VERSIONS))

$(PDN_DIR)/pdn.odb: $(PDN_DIR)/inputs.sha
	$(RUN) pdn $(PDN_DIR)/pdn.log $(LAYPNR_RUN) flow/pdn.tcl
	@grep '^pdn:' $(PDN_DIR)/pdn.log

# Placement
$(PLACE_DIR)/inputs.sha: $(PDN_DIR)/pdn.odb FORCE
	$(call stamp,$@,$(PDN_DIR)/pdn.odb $(FLOW_SCRIPTS) flow/place.tcl tools/laypnr_hooks.tcl $(SDC_FILES),$(TOOL_VERSIONS))

$(PLACE_DEF): $(PLACE_DIR)/inputs.sha
	$(RUN) place $(PLACE_DIR)/place.log $(LAYPNR_RUN) flow/place.tcl
	@grep '^place:\|^worst slack\|^tns\|GRT-9011' $(PLACE_DIR)/place.log

# Clock tree, with setup and hold repair behind it
$(CTS_DIR)/inputs.sha: $(PLACE_DEF) FORCE
	$(call stamp,$@,$(PLACE_DIR)/place.odb $(FLOW_SCRIPTS) flow/cts.tcl tools/laypnr_hooks.tcl $(SDC_FILES),$(TOOL_VERSIONS))

$(CTS_DEF): $(CTS_DIR)/inputs.sha
	$(RUN) cts $(CTS_DIR)/cts.log $(LAYPNR_RUN) flow/cts.tcl
	@grep '^cts: \(u_clk\|register\|hold\)\|CTS-0901\|^worst slack' $(CTS_DIR)/cts.log

# Global and detailed routing, repair on extracted wires, fillers
$(ROUTE_DIR)/inputs.sha: $(CTS_DEF) FORCE
	$(call stamp,$@,$(CTS_DIR)/cts.odb $(FLOW_SCRIPTS) flow/route.tcl flow/eco.tcl tools/laypnr_hooks.tcl $(SDC_FILES),$(TOOL_VERSIONS))

$(ROUTE_DEF): $(ROUTE_DIR)/inputs.sha
	$(RUN) route $(ROUTE_DIR)/route.log $(LAYPNR_RUN) flow/route.tcl
	@grep '^route:\|GRT-9011\|GRT-9038\|^worst slack\|^tns' $(ROUTE_DIR)/route.log | tail -n 12

# Spare cells in the filler space, with their tie wiring
$(SPARES_DIR)/inputs.sha: $(ROUTE_DEF) FORCE
	$(call stamp,$@,$(ROUTE_DIR)/route.odb $(FLOW_SCRIPTS) flow/spares.tcl flow/spare_cells.tcl tools/laypnr_hooks.tcl $(SDC_FILES),$(TOOL_VERSIONS))

$(SPARES_DEF): $(SPARES_DIR)/inputs.sha
	$(RUN) spares $(SPARES_DIR)/spares.log $(LAYPNR_RUN) flow/spares.tcl
	@grep '^spares: [0-9]\|^spares: farthest\|^worst slack\|^tns' $(SPARES_DIR)/spares.log

# Metal-only ECO with the spares
$(LAYOUT_DIR)/inputs.sha: $(SPARES_DEF) FORCE
	$(call stamp,$@,$(SPARES_DB) $(FLOW_SCRIPTS) flow/eco_ahb_reset.tcl tools/laypnr_hooks.tcl $(SDC_FILES),$(TOOL_VERSIONS))

$(LAYOUT_DEF): $(LAYOUT_DIR)/inputs.sha
	$(RUN) eco $(LAYOUT_DIR)/eco.log $(LAYPNR_RUN) flow/eco_ahb_reset.tcl
	@grep '^eco: [0-9]\|^worst slack\|^tns' $(LAYOUT_DIR)/eco.log

# Synthesis of the ECO's RTL, the reference of sign-off's equivalence check
ECO_SYNTH_DIR := $(FLOW_BUILD)/eco_synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
.PHONY: eco_synth
eco_synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN_JSON) FORCE
	$(call stamp,$@,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES),$(TOOL_VERSIONS) LANES=$(LANES) leak=$(SYNTH_LEAK_PRICE))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_INCLUDE="$(ECO_RTL_INCLUDES)" \
	SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" SYNTH_SDC=constraints/func.sdc SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(RUN) eco_synth $(ECO_SYNTH_DIR)/synth.log $(GATESYN) tools/synth.tcl
	@grep 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log

# GDS
# KLayout merges the routed DEF with the cells' layouts. The LEF paths of the
# technology file count from the DEF's folder, or the vias are lost with only
# a warning. The SRAMs have no layout and stay empty cells.
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call gds_rules,FOLDER,DEF,GDS)
define gds_rules
$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$$@,$(2) scripts/gds_pins.py,$$(shell $$(KLAYOUT) -v 2>&1))

$(3): $(1)/inputs.sha
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(1)/$$(TOP).lyt --lef-files $$(KIT_LEFS) --reference-dir $$(dir $(2))
	GDS_ALLOW_EMPTY='fakeram.*' $$(RUN) gds_merge $(1)/gds_merge.log $$(KLAYOUT) -zz -rd design_name=$$(TOP) \
		-rd in_def=$(2) -rd in_files="$$(CELL_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(1)/$$(TOP).lyt -rd out_file=$(1)/merged.gds -r $$(FLOW_HOME)/util/def2stream.py
	$$(RUN) gds_pins $(1)/gds_pins.log $$(KLAYOUT) -zz -rd in_gds=$(1)/merged.gds -rd out_gds=$$@ -r scripts/gds_pins.py
	rm -f $(1)/merged.gds
	@cat $(1)/gds_pins.log
endef
$(eval $(call gds_rules,$(FINAL_DIR),$(LAYOUT_DEF),$(GDS)))
$(eval $(call gds_rules,$(patsubst %/,%,$(dir $(SPARES_GDS))),$(SPARES_DEF),$(SPARES_GDS)))

# Insertion delay and skew of clk at each corner in func and capture mode, on
# the extracted routed layout, and the clock-path slew in every mode where the
# constraints limit it; every corner and mode runs before it fails
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func capture shift
CLOCK_MAX_INSERTION ?= 380
CLOCK_MAX_SKEW ?= 60
# Files searched for a clock-path slew limit; empty means constraints/*.sdc
CLOCK_SLEW_FILES ?=
check_clock: $(LAYOUT_DEF)
	@mkdir -p $(FLOW_BUILD)/check_clock
	@status=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  CLOCK_DEF=$(LAYOUT_DEF) CLOCK_SPEF=$(LAYOUT_DIR)/$(TOP).spef CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	  CLOCK_SLEW_ONLY=$$([ $$mode = shift ] && echo 1 || echo 0) \
	  CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_SLEW_FILES="$(CLOCK_SLEW_FILES)" \
	  CLOCK_REPORT=$(FLOW_BUILD)/check_clock/$$mode.$$corner.txt \
	  $(RUN) clock_$$mode.$$corner $(FLOW_BUILD)/check_clock/$$mode.$$corner.log $(LAYPNR_RUN) scripts/check_clock.tcl > /dev/null || status=1; \
	  cat $(FLOW_BUILD)/check_clock/$$mode.$$corner.txt 2>/dev/null || { echo "check_clock: FAIL ($$mode $$corner), no report"; status=1; }; \
	done; done; exit $$status

# SLVT share and hold-buffer area of the finished layout, spares apart
CELL_MAX_SLVT_PCT ?= 25
CELL_MAX_HOLD_AREA_PCT ?= 7
CELL_CHECK = python3 scripts/check_cells.py $(addprefix --lef ,$(KIT_LEFS)) \
	--hold-list $(CTS_DIR)/hold_cells.txt --hold-list $(ROUTE_DIR)/hold_cells.txt \
	--max-slvt-pct $(CELL_MAX_SLVT_PCT) --max-hold-area-pct $(CELL_MAX_HOLD_AREA_PCT)
check_cells: $(LAYOUT_DEF)
	$(CELL_CHECK) --def $(LAYOUT_DEF) --spares $(SPARE_MAP)

# Bad inputs of the spare checks, each of which must be refused for its reason
CHECK_CASES_DIR ?= $(FLOW_BUILD)/cases_checks
.PHONY: cells_cases

$(CHECK_CASES_DIR)/renamed_spare_flop.def: $(LAYOUT_DEF) tests/cases/renamed_spare_flop.py
	@mkdir -p $(dir $@)
	python3 tests/cases/renamed_spare_flop.py $(LAYOUT_DEF) $(SPARE_MAP) $@

# $(call cells_case,NAME,DEF,SPARE_MAP,MESSAGE): the cell check must fail with MESSAGE
define cells_case
@if $(CELL_CHECK) --def $(2) --spares $(3) > $(CHECK_CASES_DIR)/cells_$(1).log; then \
  echo "cells_cases: the cell check passed the bad input $(1)"; exit 1; fi
grep '^check_cells: FAIL, $(4)' $(CHECK_CASES_DIR)/cells_$(1).log
test "$$(grep -c '^check_cells: FAIL' $(CHECK_CASES_DIR)/cells_$(1).log)" = 1
endef

cells_cases: $(LAYOUT_DEF) $(CHECK_CASES_DIR)/renamed_spare_flop.def
	@mkdir -p $(CHECK_CASES_DIR)
	python3 tests/cases/spare_map_without_flop.py $(SPARE_MAP) $(CHECK_CASES_DIR)/without_flop.txt
	$(call cells_case,without_flop,$(LAYOUT_DEF),$(CHECK_CASES_DIR)/without_flop.txt,1 spare_\* instances not in the map)
	python3 tests/cases/spare_map_recast.py $(SPARE_MAP) $(CHECK_CASES_DIR)/recast.txt
	$(call cells_case,recast,$(LAYOUT_DEF),$(CHECK_CASES_DIR)/recast.txt,1 spares of another cell than mapped)
	$(call cells_case,renamed_flop,$(CHECK_CASES_DIR)/renamed_spare_flop.def,$(SPARE_MAP),1 spares of the map not in the DEF)
	@echo "cells_cases: all three bad inputs refused"

# Design rules and wiring of the routed database
$(LAYOUT_DIR)/routed_checks.log: $(LAYOUT_DEF) tools/routed_checks.tcl
	$(RUN) routed_checks $@ $(LAYPNR_RUN) tools/routed_checks.tcl
	@grep '^wiring faults' $@

# Early grid drop at an estimated power
$(FLOW_BUILD)/early_ir/inputs.sha: $(PLACE_DEF) FORCE
	$(call stamp,$@,$(PLACE_DEF) $(PDN_DIR)/sources.txt $(FLOW_SCRIPTS) flow/early_ir.tcl,$(TOOL_VERSIONS))

$(FLOW_BUILD)/early_ir/drop.txt: $(FLOW_BUILD)/early_ir/inputs.sha
	$(RUN) early_ir $(FLOW_BUILD)/early_ir/early_ir.log $(LAYPNR_RUN) flow/early_ir.tcl
	@cat $@

# Equivalence of the synthesized netlist with the RTL
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/.
EQUIV_DIR = $(shell readlink -f $(FLOW_BUILD))/equiv
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122 SIMPLE_$(vt)VT_SS_nldm_211120 AO_$(vt)VT_SS_nldm_211120 OA_$(vt)VT_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram_32x46,$(LIB_DIR)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)

# Job lines that both proofs share, with the inputs in in/
EQUIV_JOB = echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: $(TOP)"; \
	echo "verilog_design2_top: $(TOP)"; \
	echo "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SS_LIBS)))']"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: [clk, hclk, scan_clk0, scan_clk1, scan_clk2, scan_clk3]"; \
	echo "control_rule: off"; \
	echo "hints: [in/stages]"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: 1800"; \
	echo "report_json: report.json";

$(FLOW_BUILD)/equiv/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(RTL_FILES),$(TOOL_VERSIONS) $(shell $(EQCHECK) --version 2>&1 | head -1))

$(FLOW_BUILD)/equiv/equiv.done: $(FLOW_BUILD)/equiv/inputs.sha
	rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	$(RUN) reference $(EQUIV_DIR)/reference.log $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) \
		$(addprefix -I ,$(RTL_INCLUDES)) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES)
	cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ $(EQUIV_JOB) } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(CURDIR)/$(RUN) equiv $(EQUIV_DIR)/equiv.log $(EQCHECK) --config job.yaml
	@grep -h 'Verdict' $(EQUIV_DIR)/equiv.log
	touch $@

# Equivalence of a routed netlist with its RTL:
# $(call equiv_routed,NAME,NETLIST,DEF,RTL_FILES,RTL_INCLUDES,INPUTS,HINTS_COMMAND,HINTS_FILES)
# The chains are stitched in the layout, so scan_en is held at 0, and
# scan_out, which the RTL ties low, is taken off the reference and off a copy
# of the netlist. Fillers and taps have no pins and are dropped. The stages of
# the synthesis, which HINTS_COMMAND copies from the synthesis folder, guide
# the search.
SCAN_OUTPUTS := scan_out
define equiv_routed
$$(FLOW_BUILD)/$(1)/inputs.sha: $(3) $(6) FORCE
	$$(call stamp,$$@,$(2) $(4) $(8) scripts/remove_ports.py,$$(TOOL_VERSIONS) $$(shell $$(EQCHECK) --version 2>&1 | head -1))

$$(FLOW_BUILD)/$(1)/equiv.done: $$(FLOW_BUILD)/$(1)/inputs.sha
	rm -rf $$(REAL_BUILD)/$(1)/in && mkdir -p $$(REAL_BUILD)/$(1)/in
	$$(RUN) reference $$(REAL_BUILD)/$(1)/reference.log $$(GATESYN) ref --top $$(TOP) $$(addprefix --lib ,$$(SS_LIBS)) \
		$$(addprefix -I ,$(5)) $$(addprefix --remove-port ,$$(SCAN_OUTPUTS)) \
		-o $$(REAL_BUILD)/$(1)/in/ref.v --findings $$(REAL_BUILD)/$(1)/in/ref.findings $(4)
	python3 scripts/remove_ports.py $$(addprefix --port ,$$(SCAN_OUTPUTS)) $(2) $$(REAL_BUILD)/$(1)/in/netlist.v
	$(7) $$(SYNTH_DIR)/stages $$(REAL_BUILD)/$(1)/in/stages
	{ $$(EQUIV_JOB) \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['FILLER*', 'TAPCELL*', 'DECAP*']"; } > $$(REAL_BUILD)/$(1)/job.yaml
	cd $$(REAL_BUILD)/$(1) && $$(CURDIR)/$$(RUN) $(1) $$(REAL_BUILD)/$(1)/equiv.log $$(EQCHECK) --config job.yaml
	@grep -h 'Verdict' $$(REAL_BUILD)/$(1)/equiv.log
	touch $$@
endef
REAL_BUILD = $(shell readlink -f $(FLOW_BUILD))

# Release 1.1's routed netlist, from the spares stage, against the frozen RTL
$(eval $(call equiv_routed,equiv_route,$(SPARES_DIR)/$(TOP).v,$(SPARES_DEF),$(RTL_FILES),$(RTL_INCLUDES),,cp -r,))

# The finished netlist, with the ECO, against the ECO's RTL. The hints are the
# frozen synthesis's cell-level stages with the ECO's change written in at its
# four registers (scripts/eco_hints.py). With the stages as they are, or with
# those of a synthesis of the ECO's RTL, which differs from the routed netlist
# nearly everywhere, the search found no answer in 11 to 17 minutes.
$(eval $(call equiv_routed,equiv_eco,$(LAYOUT_DIR)/$(TOP).v,$(LAYOUT_DEF),$(ECO_RTL_FILES),$(ECO_RTL_INCLUDES),$(ECO_DESIGN_JSON),python3 scripts/eco_hints.py,scripts/eco_hints.py))

# The team's tools must be on PATH
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
