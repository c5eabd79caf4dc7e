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
PLACE_CORNERS = slow fast
PLACE_HASH := $(call hash,$(PLACE_INPUTS),$(FLOORPLAN_HASH) $(PLACE_CORNERS))
TIMING_INPUTS = flow/libraries.tcl flow/parasitics.tcl flow/clock_report.tcl constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
CTS_HASH := $(call hash,$(TIMING_INPUTS) flow/cts.tcl flow/clock_leaves.tcl flow/scan_restitch.tcl,$(PLACE_HASH))
GRT_HASH := $(call hash,$(TIMING_INPUTS) flow/clock_balance.tcl flow/global_route.tcl,$(CTS_HASH))
# Search-and-repair iterations of the detailed router, in passes of ROUTE_PASS_ITERATIONS (flow/route_passes.sh)
# A pass that goes on from a routed database starts the router's schedule again, whose first three iterations then
# only repair around the violations: on revision A's route they took 3,584 violations to 3,465, and the pass's fourth
# to 2,391 (runs/route_a_4.rst). The whole route is therefore one pass, and further passes serve a route that was
# stopped or that ends with violations.
# The route stops after 17 iterations (the 0th to the 16th). In route-a-5 the 17th, a step of the router's schedule that
# rips up more, took the violations from 562 to 3,018, and the 18th had not ended after an hour on about one core; the
# ECO's route goes on from the 17th iteration's wires (runs/route_a_5.rst).
ROUTE_ITERATIONS ?= 17
ROUTE_PASS_ITERATIONS ?= 24
# The detailed route starts from a global route without overflow, or with one track of overflow in each of at most
# ROUTE_SINGLE_TRACK_GCELLS gcells (flow/route_gate.tcl). grt-a-24 left 31 such gcells and grt-b-18 33.
ROUTE_SINGLE_TRACK_GCELLS ?= 40
# The router runs on jemalloc, which hands freed memory back: each batch of about a thousand workers holds its grids
# until the batch ends, and under glibc's allocator the freed batches stayed resident and grew from 19 GB at 10% of
# the 0th iteration to 47.5 GB at its end and 72 GB with swap in the 1st (route-a-2). Under jemalloc the same route's
# memory rose to 33 GB within the first batch and fell to 4 GB when it ended (runs/route_a_3.rst).
JEMALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
# A detailed route holds 41 to 48 GB of this machine's 47 GB in its first three iterations, whatever its thread count,
# so the detailed routes of all levels, the ECO's too, take one lock and run one at a time.
ROUTER_LOCK = flock $(abspath $(dir $(BUILD)))/detailed_route.lock
ROUTER_MALLOC = env LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:2000,muzzy_decay_ms:0
# The passes' progress is keyed without the bound, so that a route stopped at one bound goes on under a higher one
ROUTE_PASS_KEY := $(call hash,flow/detail_route.tcl flow/route_gate.tcl flow/route_passes.sh,$(GRT_HASH) $(ROUTE_PASS_ITERATIONS))
ROUTE_HASH := $(call hash,flow/route_passes.sh,$(ROUTE_PASS_KEY) $(ROUTE_ITERATIONS))
# The ECO's repair (extraction and repair, 5_3_eco_repaired.odb) and its route (5_3_eco.odb and the report) are stages
# of their own, so that a route can start again without the repair. The ECO's route routes the changed nets and their
# neighbours, with the routing stage's iterations, and its report keeps the routed database where the ECO made the
# router's violations or the slack worse.
ECO_REPAIR_HASH := $(call hash,$(TIMING_INPUTS) flow/eco_extract.tcl flow/eco.tcl flow/eco_clock.tcl flow/eco_skew.tcl flow/eco_slack.tcl,$(ROUTE_HASH))
ECO_ROUTE_ITERATIONS ?= $(ROUTE_ITERATIONS)
# Each round's route (5_3_eco_routed.odb) and its report, which chooses the database that goes on (5_3_eco.odb), are
# stages of their own, so that a change to the report's rule does not route again.
ECO_ROUTE_HASH := $(call hash,$(TIMING_INPUTS) flow/detail_route.tcl flow/route_retry.sh,$(ECO_REPAIR_HASH) $(ECO_ROUTE_ITERATIONS))
ECO_HASH := $(call hash,$(TIMING_INPUTS) flow/eco_slack.tcl flow/eco_report.tcl,$(ECO_ROUTE_HASH))
# The ECO's second round repairs the first round's routed database on its extraction (5_3_eco_routed.spef) by sizes,
# flavours, clock delays and hold buffers alone, with a setup margin, and routes and reports it in the same way
# (5_4_eco2_repaired.odb, 5_4_eco2.odb). The first round's route moved the slack far from its repair's estimate, since
# its new nets had no wire in the repair's timing: eco-a-9 went from -12.5 ps to -93.5 ps.
ECO2_SETUP_MARGIN ?= 10
ECO2_REPAIR_HASH := $(call hash,$(TIMING_INPUTS) flow/eco.tcl flow/eco_clock.tcl flow/eco_skew.tcl flow/eco_slack.tcl,$(ECO_HASH) $(ECO2_SETUP_MARGIN))
ECO2_ROUTE_HASH := $(call hash,$(TIMING_INPUTS) flow/detail_route.tcl flow/route_retry.sh,$(ECO2_REPAIR_HASH) $(ECO_ROUTE_ITERATIONS))
ECO2_HASH := $(call hash,$(TIMING_INPUTS) flow/eco_slack.tcl flow/eco_report.tcl,$(ECO2_ROUTE_HASH))
# ECO=skip, the default, finishes from the routed database without the ECO, ECO=once from the ECO's first round, and
# ECO=run from its second. The ECO's route has not run to its end with the ECO's repair of this flow, so the default
# build, and make signoff, leave it out.
ECO ?= skip
FINAL_FROM = $(if $(filter skip,$(ECO)),route,$(if $(filter once,$(ECO)),eco_report,eco2_report))
FINAL_SOURCE = $(if $(filter skip,$(ECO)),5_2_route.odb,$(if $(filter once,$(ECO)),5_3_eco.odb,5_4_eco2.odb))
FINAL_HASH := $(call hash,$(TIMING_INPUTS) flow/finish.tcl,$(if $(filter skip,$(ECO)),$(ROUTE_HASH) without the ECO,$(if $(filter once,$(ECO)),$(ECO_HASH),$(ECO2_HASH))))
GDS_HASH := $(call hash,flow/flow.mk,$(FINAL_HASH))

.PHONY: synth floorplan place cts grt route eco-repair eco-route eco eco2-repair eco2-route eco2 final gds outline image congestion power-sources
synth: $(BUILD)/synth.stamp
floorplan: $(BUILD)/floorplan.stamp
place: $(BUILD)/place.stamp
cts: $(BUILD)/cts.stamp
grt: $(BUILD)/grt.stamp
route: $(BUILD)/route.stamp
eco-repair: $(BUILD)/eco_repair.stamp
eco-route: $(BUILD)/eco.stamp
eco: $(BUILD)/eco_report.stamp
eco2-repair: $(BUILD)/eco2_repair.stamp
eco2-route: $(BUILD)/eco2.stamp
eco2: $(BUILD)/eco2_report.stamp
final: $(BUILD)/final.stamp
gds: $(BUILD)/gds.stamp

ifneq ($(call stale,$(SYNTH_HASH),$(BUILD)/1_synth.v,$(BUILD)/synth.stamp),)
.PHONY: $(BUILD)/synth.stamp
endif
ifneq ($(call stale,$(FLOORPLAN_HASH),$(BUILD)/2_floorplan.odb,$(BUILD)/floorplan.stamp),)
.PHONY: $(BUILD)/floorplan.stamp
endif
ifneq ($(call stale,$(PLACE_HASH),$(BUILD)/3_place.odb,$(BUILD)/place.stamp),)
.PHONY: $(BUILD)/place.stamp
endif
ifneq ($(call stale,$(CTS_HASH),$(BUILD)/4_cts.odb,$(BUILD)/cts.stamp),)
.PHONY: $(BUILD)/cts.stamp
endif
ifneq ($(call stale,$(GRT_HASH),$(BUILD)/5_1_grt.odb,$(BUILD)/grt.stamp),)
.PHONY: $(BUILD)/grt.stamp
endif
ifneq ($(call stale,$(ROUTE_HASH),$(BUILD)/5_2_route.odb,$(BUILD)/route.stamp),)
.PHONY: $(BUILD)/route.stamp
endif
ifneq ($(call stale,$(ECO_REPAIR_HASH),$(BUILD)/5_3_eco_repaired.odb,$(BUILD)/eco_repair.stamp),)
.PHONY: $(BUILD)/eco_repair.stamp
endif
ifneq ($(call stale,$(ECO_ROUTE_HASH),$(BUILD)/5_3_eco_routed.odb,$(BUILD)/eco.stamp),)
.PHONY: $(BUILD)/eco.stamp
endif
ifneq ($(call stale,$(ECO_HASH),$(BUILD)/5_3_eco.odb,$(BUILD)/eco_report.stamp),)
.PHONY: $(BUILD)/eco_report.stamp
endif
ifneq ($(call stale,$(ECO2_REPAIR_HASH),$(BUILD)/5_4_eco2_repaired.odb,$(BUILD)/eco2_repair.stamp),)
.PHONY: $(BUILD)/eco2_repair.stamp
endif
ifneq ($(call stale,$(ECO2_ROUTE_HASH),$(BUILD)/5_4_eco2_routed.odb,$(BUILD)/eco2.stamp),)
.PHONY: $(BUILD)/eco2.stamp
endif
ifneq ($(call stale,$(ECO2_HASH),$(BUILD)/5_4_eco2.odb,$(BUILD)/eco2_report.stamp),)
.PHONY: $(BUILD)/eco2_report.stamp
endif
ifneq ($(call stale,$(FINAL_HASH),$(BUILD)/6_final.odb,$(BUILD)/final.stamp),)
.PHONY: $(BUILD)/final.stamp
endif
ifneq ($(call stale,$(GDS_HASH),$(BUILD)/6_final.gds,$(BUILD)/gds.stamp),)
.PHONY: $(BUILD)/gds.stamp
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

# Placement, scan stitching and repair at both corners
$(BUILD)/place.stamp: | $(BUILD)/floorplan.stamp
	BUILD=$(BUILD) CORNERS="$(PLACE_CORNERS)" $(OPENROAD) -log $(BUILD)/3_place.log flow/place.tcl
	echo $(PLACE_HASH) > $@

# Clock tree, hold repair in both modes at both corners
$(BUILD)/cts.stamp: | $(BUILD)/place.stamp
	BUILD=$(BUILD) CORNERS="slow fast" $(OPENROAD) -log $(BUILD)/4_cts.log flow/cts.tcl
	echo $(CTS_HASH) > $@

# Global routing with repair on its parasitics
$(BUILD)/grt.stamp: | $(BUILD)/cts.stamp
	BUILD=$(BUILD) CORNERS="slow fast" $(OPENROAD) -log $(BUILD)/5_1_grt.log flow/global_route.tcl
	echo $(GRT_HASH) > $@

# Detailed routing in passes that each write their database; a stopped route goes on from its last pass. A pass that
# stops on a pin without an access point runs again with that pin's net unrouted (flow/route_retry.sh).
$(BUILD)/route.stamp: | $(BUILD)/grt.stamp
	@test -f $(JEMALLOC) || { echo "route: no $(JEMALLOC); install Debian's libjemalloc2 (scripts/setup.sh)"; exit 1; }
	mkdir -p $(dir $(BUILD))
	BUILD=$(BUILD) ROUTE_PASS_KEY=$(ROUTE_PASS_KEY) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	  ROUTE_PASS_ITERATIONS=$(ROUTE_PASS_ITERATIONS) ROUTE_SINGLE_TRACK_GCELLS=$(ROUTE_SINGLE_TRACK_GCELLS) \
	  OPENROAD="flow/route_retry.sh $(ROUTER_MALLOC) $(OPENROAD)" $(ROUTER_LOCK) flow/route_passes.sh
	echo $(ROUTE_HASH) > $@

# Timing ECO on the routed database, hold in both modes and setup at both corners: extract and repair
# The repair runs on glibc's allocator: under jemalloc the extraction of route-a-4's database stopped with signal 11
# in odb::dbWirePathItr::getNextShape, and under glibc the same extraction ended (1,775,642 wires, 140,681 nets).
$(BUILD)/eco_repair.stamp: | $(BUILD)/route.stamp
	BUILD=$(BUILD) CORNERS=slow $(OPENROAD) -log $(BUILD)/5_3_eco_extract.log flow/eco_extract.tcl
	BUILD=$(BUILD) CORNERS="slow fast" $(OPENROAD) -log $(BUILD)/5_3_eco.log flow/eco.tcl
	echo $(ECO_REPAIR_HASH) > $@

# The ECO's route of the changed nets, then the report on extracted parasitics, which chooses the database
$(BUILD)/eco.stamp: | $(BUILD)/eco_repair.stamp
	@test -f $(JEMALLOC) || { echo "eco: no $(JEMALLOC); install Debian's libjemalloc2 (scripts/setup.sh)"; exit 1; }
	test ! -f $(BUILD)/5_2_route_drc.rpt || cp $(BUILD)/5_2_route_drc.rpt $(BUILD)/5_2_route_drc.rpt.route
	BUILD=$(BUILD) ROUTE_START=$(BUILD)/5_3_eco_repaired.odb ROUTE_FIRST=0 ROUTE_COUNT=$(ECO_ROUTE_ITERATIONS) \
	  ROUTE_OUT=$(BUILD)/5_3_eco_routed.odb CORNERS=slow $(ROUTER_LOCK) flow/route_retry.sh $(ROUTER_MALLOC) $(OPENROAD) \
	  -log $(BUILD)/5_3_eco_route.log flow/detail_route.tcl
	mv $(BUILD)/5_2_route_drc.rpt $(BUILD)/5_3_eco_drc.rpt
	test ! -f $(BUILD)/5_2_route_drc.rpt.route || mv $(BUILD)/5_2_route_drc.rpt.route $(BUILD)/5_2_route_drc.rpt
	echo $(ECO_ROUTE_HASH) > $@

$(BUILD)/eco_report.stamp: | $(BUILD)/eco.stamp
	BUILD=$(BUILD) CORNERS="slow fast" $(OPENROAD) -log $(BUILD)/5_3_eco_report.log flow/eco_report.tcl
	echo $(ECO_HASH) > $@

# The ECO's second round: repair on the first round's extraction, then route and report as in the first
$(BUILD)/eco2_repair.stamp: | $(BUILD)/eco_report.stamp
	BUILD=$(BUILD) ECO_IN=5_3_eco.odb ECO_SPEF=5_3_eco_routed.spef ECO_OUT=5_4_eco2_repaired.odb \
	  ECO_SUMMARY=5_4_eco2_repair.txt ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_SIZE_ONLY=1 CORNERS="slow fast" $(OPENROAD) \
	  -log $(BUILD)/5_4_eco2.log flow/eco.tcl
	echo $(ECO2_REPAIR_HASH) > $@

$(BUILD)/eco2.stamp: | $(BUILD)/eco2_repair.stamp
	@test -f $(JEMALLOC) || { echo "eco2: no $(JEMALLOC); install Debian's libjemalloc2 (scripts/setup.sh)"; exit 1; }
	test ! -f $(BUILD)/5_2_route_drc.rpt || cp $(BUILD)/5_2_route_drc.rpt $(BUILD)/5_2_route_drc.rpt.route
	BUILD=$(BUILD) ROUTE_START=$(BUILD)/5_4_eco2_repaired.odb ROUTE_FIRST=0 ROUTE_COUNT=$(ECO_ROUTE_ITERATIONS) \
	  ROUTE_OUT=$(BUILD)/5_4_eco2_routed.odb CORNERS=slow $(ROUTER_LOCK) flow/route_retry.sh $(ROUTER_MALLOC) $(OPENROAD) \
	  -log $(BUILD)/5_4_eco2_route.log flow/detail_route.tcl
	mv $(BUILD)/5_2_route_drc.rpt $(BUILD)/5_4_eco2_drc.rpt
	test ! -f $(BUILD)/5_2_route_drc.rpt.route || mv $(BUILD)/5_2_route_drc.rpt.route $(BUILD)/5_2_route_drc.rpt
	echo $(ECO2_ROUTE_HASH) > $@

$(BUILD)/eco2_report.stamp: | $(BUILD)/eco2.stamp
	BUILD=$(BUILD) ECO_ROUTED=5_4_eco2_routed.odb ECO_CHOSEN=5_4_eco2.odb ECO_SPEF_OUT=5_4_eco2_routed.spef \
	  ECO_SUMMARY=5_4_eco2_repair.txt ECO_REPORT=5_4_eco2_report.txt ECO_DRC=5_4_eco2_drc.rpt ECO_BASE=5_3_eco.odb \
	  ECO_BASE_DRC=5_3_eco_drc.rpt CORNERS="slow fast" $(OPENROAD) -log $(BUILD)/5_4_eco2_report.log flow/eco_report.tcl
	echo $(ECO2_HASH) > $@

# Fill, final database, layout and netlist
$(BUILD)/final.stamp: | $(BUILD)/$(FINAL_FROM).stamp
	BUILD=$(BUILD) FINAL_SOURCE=$(FINAL_SOURCE) CORNERS=slow $(OPENROAD) -log $(BUILD)/6_final.log flow/finish.tcl
	echo $(FINAL_HASH) > $@

# Stream the layout with the cells' GDS
# The SRAMs have no GDS in the kit and stay empty cells; the streamer's warning for each of them is expected, and any
# other warning or error stops the stage.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(BUILD)/gds.stamp: | $(BUILD)/final.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(abspath $(BUILD))/klayout.lyt --reference-dir $(abspath $(BUILD)) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	    $(foreach sram,fakeram7_256x34 fakeram_256x128 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lef/$(sram).lef)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fillet_cta -rd in_def=$(abspath $(BUILD))/6_final.def \
	  -rd in_files="$(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)" -rd seal_file="" \
	  -rd out_file=$(abspath $(BUILD))/6_final.gds -rd tech_file=$(abspath $(BUILD))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_gds.log 2>&1 || { tail -20 $(BUILD)/6_gds.log; exit 1; }
	! grep -E '\[(ERROR|WARNING)\]' $(BUILD)/6_gds.log | grep -v "LEF Cell 'fakeram.*' ignored. Matches GDS_ALLOW_EMPTY."
	echo $(GDS_HASH) > $@

# Write the bump feed points for the drop analysis from revision A's grid
power-sources: $(BUILD)/floorplan.stamp
	BUILD=$(BUILD) OUT=signoff/power_sources.toml CORNERS=slow $(OPENROAD) flow/power_sources.tcl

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
