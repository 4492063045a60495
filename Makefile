# ----------------------------------------------------------------------
# Makefile : Newbridge-BBRX build, checks and hand-off views
# ----------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG   = signoff/bbrx.toml
SIGNOFF  = signoff run $(CONFIG)
JOBS    ?= 8

.PHONY: all ci bench mutants coverage cases early signoff clean

all: place

include flow/flow.mk

# ======================================================================
# Reference model and test cases
# ======================================================================

cases:
	python3 model/gen_cases.py

# ======================================================================
# Function
# ======================================================================

bench:
	$(SIGNOFF) --only lock,design,bench -j $(JOBS) --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants -j $(JOBS) --out build/signoff-mutants

coverage:
	$(SIGNOFF) --only coverage -j $(JOBS) --out build/signoff-coverage

# ======================================================================
# Constraints and taps on the placed database
# ======================================================================

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb -j $(JOBS) --out build/signoff-early

# ======================================================================
# Landing checks
# ======================================================================

ci: bench mutants place check-floorplan test-check-floorplan early

# ======================================================================
# Full sign-off
# ======================================================================

signoff: final
	$(SIGNOFF) -j $(JOBS)

clean:
	rm -rf build/flow build/signoff*
