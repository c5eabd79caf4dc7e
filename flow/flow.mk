# Fillet-CTA implementation rules

LEVEL ?= fillet_cta
BUILD ?= build/$(LEVEL)
NUM_CORES ?= 8
OUTLINE ?= flow/outline.tcl
DESIGN_JSON ?= $(firstword $(wildcard designs/$(LEVEL).json) designs/fillet_cta.json)
DESIGN_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
RTL_FILES ?= $(foreach file,$(DESIGN_FILES),$(if $(findstring *,$(file)),$(sort $(wildcard $(file))),$(file)))
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(LEVEL)/base
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
PYTHON_EXE ?= python3

# Bar DFFHQx4 on the command line, because the platform overwrites DONT_USE_CELLS and the cell has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Key each stage by the content of its inputs, never by file dates
hash = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-16)
stale = $(if $(and $(wildcard $(2)),$(filter $(1),$(file <$(3)))),,stale)

SYNTH_INPUTS = $(RTL_FILES) flow/config.mk
SYNTH_HASH := $(call hash,$(SYNTH_INPUTS),$(LEVEL) $(SYNTH_DONT_USE) $(RTL_FILES))
FLOORPLAN_INPUTS = $(OUTLINE) flow/libraries.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
FLOORPLAN_HASH := $(call hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
PLACE_INPUTS = flow/libraries.tcl flow/parasitics.tcl flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl constraints/func.sdc constraints/interfaces.sdc
PLACE_HASH := $(call hash,$(PLACE_INPUTS),$(FLOORPLAN_HASH))

.PHONY: synth floorplan place outline image congestion
synth: $(BUILD)/synth.stamp
floorplan: $(BUILD)/floorplan.stamp
place: $(BUILD)/place.stamp

ifneq ($(call stale,$(SYNTH_HASH),$(BUILD)/1_synth.v,$(BUILD)/synth.stamp),)
.PHONY: $(BUILD)/synth.stamp
endif
ifneq ($(call stale,$(FLOORPLAN_HASH),$(BUILD)/2_floorplan.odb,$(BUILD)/floorplan.stamp),)
.PHONY: $(BUILD)/floorplan.stamp
endif
ifneq ($(call stale,$(PLACE_HASH),$(BUILD)/3_place.odb,$(BUILD)/place.stamp),)
.PHONY: $(BUILD)/place.stamp
endif

# Synthesize with the stock flow
$(BUILD)/synth.stamp:
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(ORFS_WORK) && mkdir -p $(BUILD)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  LEVEL=$(LEVEL) RTL_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	echo $(SYNTH_HASH) > $@

# Floorplan, scan flip-flops, macros, pins and grid
$(BUILD)/floorplan.stamp: | $(BUILD)/synth.stamp
	@test -f $(OUTLINE) || { echo "floorplan: no $(OUTLINE); run make outline LEVEL=fillet_cta"; exit 1; }
	BUILD=$(BUILD) OUTLINE=$(OUTLINE) $(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl
	echo $(FLOORPLAN_HASH) > $@

# Placement, scan stitching and repair, timed at the slow corner alone
$(BUILD)/place.stamp: | $(BUILD)/floorplan.stamp
	BUILD=$(BUILD) CORNERS=slow $(OPENROAD) -log $(BUILD)/3_place.log flow/place.tcl
	echo $(PLACE_HASH) > $@

# Derive the outline from revision A's synthesized area
outline: $(BUILD)/synth.stamp
	@test "$(LEVEL)" = fillet_cta || { echo "outline: both revisions take revision A's outline"; exit 1; }
	BUILD=$(BUILD) OUTLINE=$(OUTLINE) $(OPENROAD) -log $(BUILD)/outline.log flow/derive_outline.tcl

# Draw the placed design
image: $(BUILD)/place.stamp
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/3_place.def $(BUILD)/3_place.png

# Map the routing demand of the placed design
congestion: $(BUILD)/place.stamp
	BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/3_congestion.log flow/congestion.tcl
