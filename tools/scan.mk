# Scan chains: the chain map from laypnr, the chain check, and the shift
# simulation of every chain in Poppy

# The placement stage sources the chain stitching.
$(PLACE_DIR)/inputs.sha: private FLOW_SCRIPTS += flow/scan_stitch.tcl flow/scan_trace.tcl

# The map and the netlist come from the placed database unless another is
# named (SCAN_DB and SCAN_DEF of a later stage, with its own CHAIN_MAP).
SCAN_DB ?= $(PLACE_DIR)/place.odb
SCAN_DEF ?= $(PLACE_DEF)
CHAIN_MAP ?= $(PLACE_DIR)/chains.tsv
# Spare map of SCAN_DEF, empty for the placed layout, which has no spares
SCAN_SPARE_MAP ?=
SCAN_NETLIST ?= $(dir $(CHAIN_MAP))$(TOP).v
SCAN_SIM_DIR ?= $(FLOW_BUILD)/scan_sim
SCAN_CASES_DIR ?= $(FLOW_BUILD)/scan_cases
SCAN_SIM_THREADS ?= $(THREADS)
SCAN_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS = $(addprefix -v ,$(sort $(wildcard $(SCAN_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v)) $(SCAN_KIT_CELLS)/empty.v)
SCAN_MACRO_MODELS = $(sort $(wildcard tb/models/*.v))

.PHONY: chains check_chains scan_sim scan_cases chains_cases

# Chain map and netlist
$(CHAIN_MAP) $(SCAN_NETLIST) &: $(SCAN_DB) flow/scan_map.tcl flow/scan_trace.tcl
	SCAN_DB=$(SCAN_DB) SCAN_MAP=$(CHAIN_MAP) SCAN_NETLIST=$(SCAN_NETLIST) \
	$(RUN) chains $(dir $(CHAIN_MAP))chains.log $(LAYPNR_RUN) flow/scan_map.tcl
	@grep '^scan_map:' $(dir $(CHAIN_MAP))chains.log

chains: $(CHAIN_MAP)

check_chains: $(CHAIN_MAP)
	python3 scripts/check_chains.py --map $(CHAIN_MAP) --def $(SCAN_DEF) $(if $(SCAN_SPARE_MAP),--spares $(SCAN_SPARE_MAP))

# Shift simulation of a map and its netlist in DIR: $(call shift_sim,MAP,NETLIST,DIR).
# It passes on exit 0 with SCAN PASS as the closing line of the bench.
define shift_sim
python3 tb/scan/make_shift_bench.py --map $(1) --netlist $(2) --out $(3) && { \
  poppy sim --timescale 1ns/1ps $(3)/netlist.v $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(3)/shift_tb.sv \
    --top scan_shift_tb -notimingchecks --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) \
    > $(3)/shift.log 2>&1; \
  status=$$?; grep '^chain\|^SCAN\|rror' $(3)/shift.log | tail -n 40; \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3)/shift.log | cut -c1-9)" = "SCAN PASS" ]; }
endef

scan_sim: $(CHAIN_MAP) $(SCAN_NETLIST)
	$(call shift_sim,$(CHAIN_MAP),$(SCAN_NETLIST),$(SCAN_SIM_DIR))

# Each check must refuse its bad input, and for the reason given.
scan_cases: $(CHAIN_MAP) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_CASES_DIR)
	python3 tests/cases/chain_crossing_0_3.py $(CHAIN_MAP) $(SCAN_CASES_DIR)/crossing_0_3.tsv
	@if python3 scripts/check_chains.py --map $(SCAN_CASES_DIR)/crossing_0_3.tsv --def $(SCAN_DEF) \
	    > $(SCAN_CASES_DIR)/crossing_0_3.log; then \
	  echo "scan_cases: the chain check passed a 0 to 3 crossing"; exit 1; fi
	grep '^FAIL crossings' $(SCAN_CASES_DIR)/crossing_0_3.log
	python3 tests/cases/swapped_links.py $(CHAIN_MAP) $(SCAN_NETLIST) $(SCAN_CASES_DIR)/swapped.v
	@if $(call shift_sim,$(CHAIN_MAP),$(SCAN_CASES_DIR)/swapped.v,$(SCAN_CASES_DIR)/swapped) \
	    > $(SCAN_CASES_DIR)/swapped.log 2>&1; then \
	  echo "scan_cases: the shift simulation passed swapped links"; exit 1; fi
	grep 'SCAN FAIL' $(SCAN_CASES_DIR)/swapped/shift.log
	grep 'wrong$$' $(SCAN_CASES_DIR)/swapped/shift.log | grep -v ' 0 wrong'
	python3 tests/cases/tied_scan_in.py $(CHAIN_MAP) $(SCAN_NETLIST) $(SCAN_CASES_DIR)/tied.v
	@if $(call shift_sim,$(CHAIN_MAP),$(SCAN_CASES_DIR)/tied.v,$(SCAN_CASES_DIR)/tied) \
	    > $(SCAN_CASES_DIR)/tied.log 2>&1; then \
	  echo "scan_cases: the shift simulation passed a chain with its scan input tied"; exit 1; fi
	grep 'SCAN FAIL: the scan flops toggle' $(SCAN_CASES_DIR)/tied/shift.log
	grep '^toggles: scan flops' $(SCAN_CASES_DIR)/tied/shift.log | grep -v 'never toggled 0$$'
	@echo "scan_cases: all three bad inputs refused"

# The shift simulation and chain check on the routed netlist, after the tree,
# hold repair and the ECO, as make signoff runs them. They read the chain map
# and netlist of the hand-off views, which tools/views.mk adds as prerequisites.
SCAN_FINAL_DIR ?= $(FLOW_BUILD)/scan_final
.PHONY: scan_final
scan_final: $(LAYOUT_DEF)
	$(MAKE) check_chains scan_sim SCAN_DB=$(LAYOUT_DB) SCAN_DEF=$(LAYOUT_DEF) SCAN_SPARE_MAP=$(SPARE_MAP) \
	  CHAIN_MAP=$(VIEWS_CHAIN_MAP) SCAN_NETLIST=$(VIEWS_NETLIST) SCAN_SIM_DIR=$(SCAN_FINAL_DIR)/sim

# The chain check on the finished layout, with the hand-off chain map, must
# refuse a spare map without one of its flops, a spare flop under another name
# and spares without a map, each on its spares and coverage targets alone.
# $(call chains_case,NAME,DEF,SPARE_ARGUMENTS,SPARES_MESSAGE,COVERAGE_MESSAGE)
define chains_case
@if python3 scripts/check_chains.py --map $(VIEWS_CHAIN_MAP) --def $(2) $(3) > $(CHECK_CASES_DIR)/chains_$(1).log; then \
  echo "chains_cases: the chain check passed the bad input $(1)"; exit 1; fi
grep '^FAIL spares: $(4)' $(CHECK_CASES_DIR)/chains_$(1).log
grep '^FAIL coverage: .*; $(5)' $(CHECK_CASES_DIR)/chains_$(1).log
test "$$(grep -c '^FAIL' $(CHECK_CASES_DIR)/chains_$(1).log)" = 2
endef

chains_cases: $(LAYOUT_DEF) $(CHECK_CASES_DIR)/renamed_spare_flop.def
	@mkdir -p $(CHECK_CASES_DIR)
	python3 tests/cases/spare_map_without_flop.py $(SPARE_MAP) $(CHECK_CASES_DIR)/without_flop.txt
	$(call chains_case,without_flop,$(LAYOUT_DEF),--spares $(CHECK_CASES_DIR)/without_flop.txt,1 spares in the layout but not in the map,1 in no class. first spare_)
	$(call chains_case,renamed_flop,$(CHECK_CASES_DIR)/renamed_spare_flop.def,--spares $(SPARE_MAP),1 spares in the map but not in the layout,1 in no class. first eco_hold_q)
	$(call chains_case,no_map,$(LAYOUT_DEF),,[0-9]* spare_\* instances in the layout and no spare map,[0-9]* in no class. first spare_)
	@echo "chains_cases: all three bad inputs refused"
