# Fillet-CTA build

SHELL := /bin/bash
LEVELS = fillet_cta fillet_cta_quota

.PHONY: all test ci bench model signoff early check-floorplan clean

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

# Build both levels to GDS, sign them off, and run the project's own checks of scan, reset and layout
signoff:
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level gds || exit 1; \
	done
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 || status=1; \
	  scripts/scan_shift.sh $$level || status=1; \
	  scripts/four_state.sh $$level || status=1; \
	  scripts/lockstep.sh $$level || status=1; \
	done; \
	scripts/check_layout.sh || status=1; \
	exit $$status

clean:
	rm -rf build/fillet_cta build/fillet_cta_quota build/signoff
