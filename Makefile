# Fillet-CTA build

SHELL := /bin/bash
LEVELS = fillet_cta fillet_cta_quota

.PHONY: all test ci bench model signoff early check-floorplan clean

all: place

include flow/flow.mk
include model/protocol/model.mk

# Run the bench on the RTL of one level
bench:
	tb/run.sh $(LEVEL)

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

# Sign off both levels from their final databases
signoff:
	for level in $(LEVELS); do \
	  $(MAKE) LEVEL=$$level final || exit 1; \
	done
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || exit 1; \
	done

clean:
	rm -rf build/fillet_cta build/fillet_cta_quota build/signoff
