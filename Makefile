# ----------------------------------------------------------------------
# Makefile : Newbridge-BBRX build, checks and hand-off views
# ----------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG   = signoff/bbrx.toml
SIGNOFF  = signoff run $(CONFIG)
JOBS    ?= 8

.PHONY: all ci bench mutants coverage cases early signoff clean reset-paths test-reset-paths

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
# Reset assertion paths to the SRAM pins
# ======================================================================

RESET_DB ?= $(FLOW_RESULTS)/3_place.odb
RESET_ENV = SLOW_LIBS="$(call flow_setting,SLOW_LIB_FILES)" RESET_DB=$(RESET_DB) \
            RESET_SDC=constraints/bbrx_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

reset-paths:
	$(RESET_ENV) $(OPENROAD) scripts/reset_paths.tcl

# The check must fail where 5 ns of slack is asked of paths that have less.
test-reset-paths:
	! $(RESET_ENV) REQUIRED_SLACK=5.0 $(OPENROAD) scripts/reset_paths.tcl

# ======================================================================
# Landing checks
# ======================================================================

ci: bench coverage mutants place check-floorplan test-check-floorplan reset-paths test-reset-paths early

# ======================================================================
# Full sign-off
# ======================================================================

signoff: final
	$(SIGNOFF) -j $(JOBS)

clean:
	rm -rf build/flow build/signoff*
