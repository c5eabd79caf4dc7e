# Fillet-CTA build

SHELL := /bin/bash
LEVELS = fillet_cta fillet_cta_quota

.PHONY: all test ci bench model signoff signoff-level handoff early check-floorplan clean

all: place

include flow/flow.mk
include model/protocol/model.mk

# Run the bench on the RTL of one level
bench:
	tb/run.sh $(if $(filter fillet_cta_quota,$(LEVEL)),-b)

# Run what CI runs
test ci:
	scripts/ci.sh

# Check the constraints and taps of the placed revision A and the synthesized revision B
early:
	signoff run signoff/fillet_cta.toml --early build/fillet_cta/3_place.odb
	signoff run signoff/fillet_cta_quota.toml --early build/fillet_cta_quota/1_synth.v

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	scripts/check_floorplan.sh build/$(LEVEL)/3_place.odb

# Build both levels to GDS and sign each off, then check both layouts together. A level that fails to build or to
# sign off does not stop the other; the exit status is non-zero when anything failed.
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level signoff-level || status=1; \
	done; \
	scripts/check_layout.sh || status=1; \
	exit $$status

# Build one level to GDS, then run its sign-off (SIGNOFF_JOBS threads) and beside it the project's scan shift,
# four-state and lockstep checks on its final database, each into build/LEVEL/CHECK.log
PROJECT_CHECKS = scan_shift four_state lockstep
SIGNOFF_JOBS ?= $(NUM_CORES)
signoff-level: $(BUILD)/gds.stamp
	status=0; pids=; \
	for check in $(PROJECT_CHECKS); do \
	  scripts/$$check.sh $(LEVEL) > $(BUILD)/$$check.log 2>&1 & pids="$$pids $$!"; \
	done; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for check in $(PROJECT_CHECKS); do \
	  echo "---- $$check ($(BUILD)/$$check.log)"; tail -n 5 $(BUILD)/$$check.log; \
	done; \
	exit $$status

# Write the hand-off views of both levels from their final databases, then check that they agree
# Each corner's timing view is written in a session of its own (flow/handoff.tcl).
handoff:
	for level in $(LEVELS); do \
	  test -f build/$$level/6_final.odb -a -f build/$$level/6_final.gds || { echo "handoff: build $$level first (make signoff)"; exit 1; }; \
	  mkdir -p build/$$level/handoff && cp build/$$level/6_final.gds build/$$level/handoff/fillet_cta.gds || exit 1; \
	  for mode in func shift; do \
	    BUILD=build/$$level HANDOFF_STEP=views HANDOFF_MODE=$$mode $(OPENROAD) -log build/$$level/handoff/views_$$mode.log flow/handoff.tcl || exit 1; \
	  done; \
	  for corner in slow typical fast; do \
	    BUILD=build/$$level HANDOFF_STEP=timing HANDOFF_CORNER=$$corner $(OPENROAD) -log build/$$level/handoff/timing_$$corner.log flow/handoff.tcl || exit 1; \
	  done; \
	done
	$(PYTHON_EXE) scripts/check_views.py build/fillet_cta/handoff/fillet_cta.lef build/fillet_cta/handoff/fillet_cta.gds \
	  build/fillet_cta/handoff/fillet_cta.v build/fillet_cta_quota/handoff/fillet_cta.lef
	$(PYTHON_EXE) scripts/check_views.py build/fillet_cta_quota/handoff/fillet_cta.lef build/fillet_cta_quota/handoff/fillet_cta.gds \
	  build/fillet_cta_quota/handoff/fillet_cta.v

clean:
	rm -rf build/fillet_cta build/fillet_cta_quota build/signoff
