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

$(FLOW_BUILD)/equiv/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(RTL_FILES),$(TOOL_VERSIONS) $(shell $(EQCHECK) --version 2>&1 | head -1))

$(FLOW_BUILD)/equiv/equiv.done: $(FLOW_BUILD)/equiv/inputs.sha
	rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	$(RUN) reference $(EQUIV_DIR)/reference.log $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) \
		$(addprefix -I ,$(RTL_INCLUDES)) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES)
	cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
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
	  echo "report_json: report.json"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(CURDIR)/$(RUN) equiv $(EQUIV_DIR)/equiv.log $(EQCHECK) --config job.yaml
	@grep -h 'Verdict' $(EQUIV_DIR)/equiv.log
	touch $@

# The team's tools must be on PATH
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
