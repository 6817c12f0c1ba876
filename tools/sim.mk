# Simulation of the viola_hpr testbench: Poppy for the runs and the
# four-state check, Verilator built the way sign-off builds the bench.
# Paths are relative to the project root.

SIM_BUILD ?= build/tb
SIM_THREADS ?= 4
PERIOD_NS ?= 0.6897
BENCH_SEED ?= 1

# Kit cells of the clock gate and clock mux wrappers, and the macro models
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              -v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
              -v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
MACRO_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v tb/models/fakeram_32x46.v

SIM_SOURCES = --timescale 1ns/1ps -f rtl/files.f $(CELL_MODELS) $(MACRO_MODELS) -f tb/files.f

# Every run of the bench, each with +test=NAME
BENCH_RUNS = protocol random collide backpressure ahb reset_core reset_ahb reset_both workload latency shift tree

# A run passes when it exits 0 and its last line, Verilator's own
# closing lines aside, is BENCH PASS.
define judge_run
	if [ $$status -eq 0 ] && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'; then \
	  echo "  pass $$run ($${seconds} s)"; \
	else \
	  echo "  FAIL $$run ($${seconds} s): $$(grep -v '^- ' $(1) | tail -n 1)"; failed="$$failed $$run"; \
	fi
endef

.PHONY: bench bench-verilator lint xcheck

bench:
	@mkdir -p $(SIM_BUILD)/poppy
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  poppy sim $(SIM_SOURCES) --top viola_hpr_tb --seed $(BENCH_SEED) --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(PERIOD_NS) \
	    > $(SIM_BUILD)/poppy/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); seconds=$$((seconds / 100)).$$(printf %02d $$((seconds % 100))); \
	  $(call judge_run,$(SIM_BUILD)/poppy/$$run.log); \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi; \
	echo "bench: all runs pass"

$(SIM_BUILD)/verilator/viola_hpr_tb: rtl/files.f tb/files.f $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv tb/models/*.v)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal $(SIM_SOURCES) --top viola_hpr_tb \
	  --Mdir $(SIM_BUILD)/verilator/obj --build-jobs $(SIM_THREADS) -o ../viola_hpr_tb \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || (tail -n 30 $(SIM_BUILD)/verilator/build.log; exit 1)

# Verilator stops at the first $error unless its error limit is raised, which
# would leave the run without its closing BENCH line.
bench-verilator: $(SIM_BUILD)/verilator/viola_hpr_tb
	@failed=""; total_start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(SIM_BUILD)/verilator/viola_hpr_tb +test=$$run +seed=$(BENCH_SEED) +period_ns=$(PERIOD_NS) \
	    +verilator+error+limit+100 > $(SIM_BUILD)/verilator/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); seconds=$$((seconds / 100)).$$(printf %02d $$((seconds % 100))); \
	  $(call judge_run,$(SIM_BUILD)/verilator/$$run.log); \
	done; \
	total=$$(( ($$(date +%s%N) - total_start) / 10000000 )); echo "bench-verilator: $$((total / 100)).$$(printf %02d $$((total % 100))) s for all runs"; \
	if [ -n "$$failed" ]; then echo "bench-verilator failed:$$failed"; exit 1; fi

# Warnings inside the kit's cell models are not ours to fix
LINT_FLAGS ?=
lint:
	@mkdir -p $(SIM_BUILD)
	@printf '`verilator_config\nlint_off -rule SPECIFYIGN -file "%s/*"\nlint_off -file "%s/*"\n' \
	  $(KIT_CELLS) $(KIT_CELLS) > $(SIM_BUILD)/kit_cells.vlt
	verilator --lint-only $(LINT_FLAGS) --timescale 1ns/1ps $(SIM_BUILD)/kit_cells.vlt -f rtl/files.f \
	  $(CELL_MODELS) $(MACRO_MODELS) --top viola_hpr

# Four-state run: the valid, ready and AHB response outputs must be 0 or 1
# from a few cycles into the reset on. XCHECK_ARGS=+xcheck_no_reset keeps
# both resets high, and the run must then fail.
XCHECK_ARGS ?=
# XCHECK_ROOT holds the rtl/, tb/ and model/ folders that it runs: an ECO's
# source copy, as make signoff sets it, or the work tree.
XCHECK_ROOT ?= .
xcheck:
	@mkdir -p $(SIM_BUILD)/poppy
	(cd $(XCHECK_ROOT) && poppy sim $(SIM_SOURCES) --top viola_hpr_tb --seed $(BENCH_SEED) --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) +test=xcheck $(XCHECK_ARGS) +period_ns=$(PERIOD_NS)) \
	  > $(SIM_BUILD)/poppy/xcheck.log 2>&1; \
	status=$$?; tail -n 1 $(SIM_BUILD)/poppy/xcheck.log; \
	[ $$status -eq 0 ] && tail -n 1 $(SIM_BUILD)/poppy/xcheck.log | grep -qx 'BENCH PASS'
