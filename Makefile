# Viola-HPR: make synth, equiv, floorplan, pdn, place, cts, route, spares, eco, equiv_route, final, picture,
# floorplan_picture, early, early_ir, check_floorplan, check_route, check_clock, check_cells, signoff, clean

THREADS ?= 8
DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/flow
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BUILD THREADS

# Top, sources and include folders from the design description
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); v = d.get("$(1)") or ""; print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)
TOP := $(or $(call design_field,top),viola_hpr)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)

# Stage outputs
SYNTH_DIR := $(FLOW_BUILD)/synth
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
PDN_DIR := $(FLOW_BUILD)/pdn
PLACE_DIR := $(FLOW_BUILD)/place
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACE_DEF := $(PLACE_DIR)/place.def
CTS_DIR := $(FLOW_BUILD)/cts
ROUTE_DIR := $(FLOW_BUILD)/route
FINAL_DIR := $(FLOW_BUILD)/final
CTS_DEF := $(CTS_DIR)/cts.def
ROUTE_DEF := $(ROUTE_DIR)/$(TOP).def
# The routed block with its spare cells (release 1.1)
SPARES_DIR := $(FLOW_BUILD)/spares
SPARES_DB := $(SPARES_DIR)/spares.odb
SPARES_DEF := $(SPARES_DIR)/$(TOP).def
SPARE_MAP := $(SPARES_DIR)/spare_cells.txt
# The finished layout: release 1.1's with the metal-only ECO of eco/ (release 1.2)
LAYOUT_DIR := $(FLOW_BUILD)/eco
LAYOUT_DB := $(LAYOUT_DIR)/eco.odb
LAYOUT_DEF := $(LAYOUT_DIR)/$(TOP).def
GDS := $(FINAL_DIR)/$(TOP).gds
SPARES_GDS := $(FLOW_BUILD)/final_spares/$(TOP).gds
PICTURE := $(FLOW_BUILD)/picture/$(TOP).png
FLOORPLAN_PICTURE := $(FLOW_BUILD)/picture/$(TOP)_floorplan.png
PICTURE_DEF ?= $(LAYOUT_DEF)

FLOW_SCRIPTS := flow/settings.tcl
SDC_FILES := $(wildcard constraints/*.sdc)
RUN := scripts/run_stage.sh

.PHONY: all synth floorplan pdn place cts route spares eco eco_source final final_spares picture floorplan_picture early early_ir check_floorplan check_route check_clock check_cells equiv equiv_route equiv_eco signoff clean FORCE
all: place

# Content stamps
# A stage runs again when the sha256 of its inputs changes, not when their
# dates do, since build/ outlives the work tree. $(call stamp,FILE,INPUTS,TEXT)
# rewrites FILE only when the inputs or the settings TEXT differ.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

.DELETE_ON_ERROR:

# ECO sources: the frozen RTL and bench with the patches of eco/ applied, in
# a copy with its own design description
ECO_PATCHES := eco/ahb_reset.patch
ECO_SOURCE := build/eco/source
ECO_DESIGN_JSON := $(ECO_SOURCE)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_RTL_INCLUDES := $(addprefix $(ECO_SOURCE)/,$(RTL_INCLUDES))
ECO_COPIED := rtl tb model
eco_source: $(ECO_DESIGN_JSON)

$(ECO_SOURCE)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(DESIGN_JSON) scripts/eco_design.py $(shell git ls-files $(ECO_COPIED)),)

$(ECO_DESIGN_JSON): $(ECO_SOURCE)/inputs.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model
	git ls-files $(ECO_COPIED) | tar -cf - -T - | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	python3 scripts/eco_design.py $(DESIGN_JSON) $(ECO_SOURCE) > $@

include tools/flow.mk
-include tools/sim.mk
include tools/scan.mk
include tools/sdc.mk
include tools/views.mk
include model/model.mk

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DIR)/scan.odb
pdn: $(PDN_DIR)/pdn.odb
place: $(PLACE_DEF)
cts: $(CTS_DEF)
route: $(ROUTE_DEF)
spares: $(SPARES_DEF)
eco: $(LAYOUT_DEF)
final: $(GDS)
final_spares: $(SPARES_GDS)
early_ir: $(FLOW_BUILD)/early_ir/drop.txt
equiv: $(FLOW_BUILD)/equiv/equiv.done
equiv_route: $(FLOW_BUILD)/equiv_route/equiv.done
equiv_eco: $(FLOW_BUILD)/equiv_eco/equiv.done

# Picture of the routed block
$(FLOW_BUILD)/picture/inputs.sha: $(PICTURE_DEF) FORCE
	$(call stamp,$@,$(PICTURE_DEF) $(FLOW_SCRIPTS) flow/picture.tcl)

$(PICTURE): $(FLOW_BUILD)/picture/inputs.sha
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(RUN) picture $(FLOW_BUILD)/picture/picture.log openroad -exit -no_init flow/picture.tcl

picture: $(PICTURE)

# Floorplan picture: macros, cells, pins and the M8 and M9 straps, without wires
$(FLOW_BUILD)/picture/floorplan/inputs.sha: $(PICTURE_DEF) FORCE
	$(call stamp,$@,$(PICTURE_DEF) $(FLOW_SCRIPTS) flow/floorplan_picture.tcl)

$(FLOORPLAN_PICTURE): $(FLOW_BUILD)/picture/floorplan/inputs.sha
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$@ PICTURE_WORK=$(FLOW_BUILD)/picture/floorplan QT_QPA_PLATFORM=offscreen \
	$(RUN) floorplan_picture $(FLOW_BUILD)/picture/floorplan/picture.log openroad -exit -no_init flow/floorplan_picture.tcl

floorplan_picture: $(FLOORPLAN_PICTURE)

# Constraints and taps on the placed block
early: $(PLACE_DEF)
	$(RUN) early $(FLOW_BUILD)/early/signoff.log signoff run signoff/$(TOP).toml --early $(PLACE_DEF)
	@tail -n 3 $(FLOW_BUILD)/early/signoff.log

# Floorplan targets on the placed block, and utilization on the finished layout
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(PLACE_DEF) --sources $(PDN_DIR)/sources.txt \
	--config signoff/$(TOP).sources.toml --chains $(CHAIN_MAP)
check_floorplan: $(PLACE_DEF) $(CHAIN_MAP) $(LAYOUT_DEF)
	$(FLOORPLAN_CHECK) --layout-def $(LAYOUT_DEF)

# A finished layout without one of its 256x128 banks, close to two points
# under the utilization target, which the floorplan check must refuse on
# utilization alone
.PHONY: floorplan_cases
floorplan_cases: $(PLACE_DEF) $(CHAIN_MAP) $(LAYOUT_DEF)
	@mkdir -p $(CHECK_CASES_DIR)
	python3 tests/cases/layout_without_macro.py $(LAYOUT_DEF) $(CHECK_CASES_DIR)/without_macro.def
	@if $(FLOORPLAN_CHECK) --layout-def $(CHECK_CASES_DIR)/without_macro.def > $(CHECK_CASES_DIR)/floorplan_without_macro.log; then \
	  echo "floorplan_cases: the floorplan check passed a layout without a bank"; exit 1; fi
	grep '^FAIL utilization' $(CHECK_CASES_DIR)/floorplan_without_macro.log
	test "$$(grep -c '^FAIL' $(CHECK_CASES_DIR)/floorplan_without_macro.log)" = 1
	@echo "floorplan_cases: the layout without a bank refused"

# Router violations, wiring, limits and slack of the routed block
check_route: $(LAYOUT_DIR)/routed_checks.log
	python3 scripts/check_route.py --log eco.log $(LAYOUT_DIR) signoff/pending

clean:
	rm -rf $(FLOW_BUILD) $(ECO_SOURCE) build/signoff/$(TOP)-*.early

# Release 1.0's routed layout, rebuilt from its own commit in a folder of its
# own, as the start of sign-off's frozen check: the spares must leave its pins,
# pin order, outline and placement as they were.
BASE_RELEASE := c1777b1
BASE_BUILD := build/release-1.0
BASE_DEF := $(BASE_BUILD)/flow/route/$(TOP).def
.PHONY: base_release
base_release: $(BASE_DEF)

$(BASE_DEF):
	rm -rf $(BASE_BUILD) && mkdir -p $(BASE_BUILD)/source
	git archive $(BASE_RELEASE) | tar -x -C $(BASE_BUILD)/source
	$(MAKE) -C $(BASE_BUILD)/source route FLOW_BUILD=$(abspath $(BASE_BUILD))/flow THREADS=$(THREADS) \
	  > $(BASE_BUILD)/make.log 2>&1 || { tail -n 20 $(BASE_BUILD)/make.log; exit 1; }
	@echo "base_release: $(BASE_RELEASE) routed, DEF sha256 $$(sha256sum $@ | cut -c1-8)"

# Sign-off's frozen checks: release 1.1's spares layout against release 1.0's
# (make frozen), and the ECO's finished layout against release 1.1's (make
# frozen_eco). Each runs alone, after the variants: in both of them it took
# the memory of make signoff past the machine's 47 GB, and the kernel stopped
# a variant.
.PHONY: frozen frozen_eco
frozen: $(BASE_DEF) $(SPARES_DEF)
	@mkdir -p build/signoff
	signoff run signoff/$(TOP)_frozen.toml --only frozen --out build/signoff/frozen > build/signoff/frozen.log 2>&1
	@grep -A 6 '^[A-Z/]* *frozen ' build/signoff/frozen.log
	@grep -q '^PASS  frozen ' build/signoff/frozen.log

frozen_eco: $(SPARES_DEF) $(LAYOUT_DEF) $(ECO_NETLIST)
	@mkdir -p build/signoff
	signoff run signoff/$(TOP)_eco_frozen.toml --only frozen --out build/signoff/frozen_eco > build/signoff/frozen_eco.log 2>&1
	@grep -A 6 '^[A-Z/]* *frozen ' build/signoff/frozen_eco.log
	@grep -q '^PASS  frozen ' build/signoff/frozen_eco.log

# Sign-off from a clean build: the flow to GDS with the ECO, the sign-off
# command on the func and shift variants of the ECO's configuration side by
# side, each recorded, and the project's own checks while they run, then the
# ECO's frozen check. Every step runs, and the target fails at the end if any
# of them failed or a variant ended other than SIGNOFF PASS.
SIGNOFF_JOBS ?= 7
# A release run gives --release in place of --record: it fails on an open
# item and compares its figures with those that the last recorded run wrote.
SIGNOFF_FLAGS ?= --record
OWN_CHECKS := check_clock check_cells check_floorplan xcheck_eco check_views check_sdc scan_final
.PHONY: xcheck_eco
xcheck_eco: $(ECO_DESIGN_JSON)
	$(MAKE) xcheck XCHECK_ROOT=$(ECO_SOURCE)
signoff:
	$(MAKE) clean
	$(MAKE) final eco_synth
	@mkdir -p build/signoff; status=0; pids=""; \
	for variant in func shift; do \
	  signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) -D variant=$$variant $(SIGNOFF_FLAGS) --out build/signoff/full_$$variant \
	    > build/signoff/full_$$variant.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(MAKE) frozen_eco || { echo "signoff: frozen_eco failed"; status=1; }; \
	for variant in func shift; do \
	  verdict=$$(tail -n 1 build/signoff/full_$$variant.log); echo "signoff $$variant: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Continuous integration: the bench, coverage and mutants of the ECO's sources, the
# flow at full size through routing and the ECO with its gates, equivalence of the
# synthesized netlist with the RTL and of the finished one with the ECO's RTL, early
# sign-off and the floorplan check; the last line counts passed and failed steps
.PHONY: ci
ci:
	scripts/ci.sh

# The small layout and floorplan pictures of the README, made from the flow's pictures
runs/layout.png: $(PICTURE)
	convert $(PICTURE) -resize 420x -colors 64 -strip $@

runs/floorplan.png: $(FLOORPLAN_PICTURE)
	convert $(FLOORPLAN_PICTURE) -resize 420x -colors 64 -strip $@
