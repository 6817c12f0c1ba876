# Viola-HPR: make synth, equiv, floorplan, pdn, place, picture, early, early_ir, check_floorplan, clean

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
PICTURE := $(FLOW_BUILD)/picture/$(TOP).png

FLOW_SCRIPTS := flow/settings.tcl
SDC_FILES := $(wildcard constraints/*.sdc)
RUN := scripts/run_stage.sh

.PHONY: all synth floorplan pdn place picture early early_ir check_floorplan equiv clean FORCE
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

include tools/flow.mk
-include tools/sim.mk
include model/model.mk

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DIR)/scan.odb
pdn: $(PDN_DIR)/pdn.odb
place: $(PLACE_DEF)
early_ir: $(FLOW_BUILD)/early_ir/drop.txt
equiv: $(FLOW_BUILD)/equiv/equiv.done

# Picture of the placed block
$(FLOW_BUILD)/picture/inputs.sha: $(PLACE_DEF) FORCE
	$(call stamp,$@,$(PLACE_DEF) $(FLOW_SCRIPTS) flow/picture.tcl)

$(PICTURE): $(FLOW_BUILD)/picture/inputs.sha
	PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(RUN) picture $(FLOW_BUILD)/picture/picture.log openroad -exit -no_init flow/picture.tcl

picture: $(PICTURE)

# Constraints and taps on the placed block
early: $(PLACE_DEF)
	$(RUN) early $(FLOW_BUILD)/early/signoff.log signoff run signoff/$(TOP).toml --early $(PLACE_DEF)
	@tail -n 3 $(FLOW_BUILD)/early/signoff.log

# Floorplan targets on the placed block
check_floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --sources $(PDN_DIR)/sources.txt --config signoff/$(TOP).sources.toml

clean:
	rm -rf $(FLOW_BUILD) build/signoff/$(TOP)-*.early

# Continuous integration: the bench and mutants, the flow at full size, equivalence,
# early sign-off and the floorplan check; the last line counts passed and failed steps
.PHONY: ci
ci:
	scripts/ci.sh

# The small layout picture of the README, made from the flow's picture
runs/layout.png: $(PICTURE)
	convert $(PICTURE) -resize 420x -colors 64 -strip $@
