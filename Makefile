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

# CI takes the flow through global placement, where the scan chains are
# stitched, and runs the checks of the placed design and the early
# sign-off on that database. The function checks run beside the flow,
# and so does the bench of release 1.1 on its patched copy. Each job's
# output is printed whole when the job ends.
CI_DB     = $(FLOW_RESULTS)/3_3_place_gp.odb
CI_JOBS   = 6
CI_CHECKS = check-floorplan test-check-floorplan scan-shift test-scan-shift reset-paths test-reset-paths \
            test-sram-diodes test-antenna-strict

.PHONY: ci-function ci-legalize ci-early $(addprefix ci-,$(CI_CHECKS))

ci:
	$(MAKE) --no-print-directory --keep-going -j 8 --output-sync=line \
	    ci-function ci-early $(addprefix ci-,$(CI_CHECKS))

ci-function:
	$(MAKE) --no-print-directory bench JOBS=$(CI_JOBS)
	$(MAKE) --no-print-directory coverage JOBS=$(CI_JOBS)
	$(MAKE) --no-print-directory mutants JOBS=$(CI_JOBS)

# Global placement leaves cells off the rows, and check_power_grid
# reports each of them as unconnected. The floorplan check in CI
# therefore reads a copy legalized by the detailed placer.
CI_LEGAL_DB = $(FLOW_WORK)/ci/3_3_place_gp_legal.odb

ci-legalize: global-place
	mkdir -p $(FLOW_WORK)/ci
	echo "read_db $(CI_DB); detailed_placement; check_placement; write_db $(CI_LEGAL_DB)" > $(FLOW_WORK)/ci/legalize.tcl
	$(OPENROAD) $(FLOW_WORK)/ci/legalize.tcl

ci-check-floorplan ci-test-check-floorplan: ci-%: ci-legalize
	$(MAKE) --no-print-directory --output-sync=target $* FLOORPLAN_DB=$(CI_LEGAL_DB)

ci-scan-shift ci-test-scan-shift ci-reset-paths ci-test-reset-paths: ci-%: global-place
	$(MAKE) --no-print-directory --output-sync=target $* SCAN_DB=$(CI_DB) RESET_DB=$(CI_DB)

# The diode check reads the legalized copy, to which its case adds the
# flow's diodes. The antenna deck's case needs no database.
ci-test-sram-diodes: ci-legalize
	$(MAKE) --no-print-directory --output-sync=target test-sram-diodes DIODE_DB=$(CI_LEGAL_DB)

ci-test-antenna-strict:
	$(MAKE) --no-print-directory --output-sync=target test-antenna-strict

ci-early: global-place
	$(SIGNOFF) --early $(CI_DB) -j $(CI_JOBS) --out build/signoff-early

# ======================================================================
# Full sign-off
# ======================================================================

SIGNOFF_OUT = build/signoff/bbrx
FINAL_DB    = $(ECO_RESULTS)/6_final.odb
final_spef  = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/*$(1)*.spef))

# Sign-off and the project's own checks on the routed block. Every check
# runs, and the target fails if any of them does. Sign-off is judged at
# the release bars, where nothing may stand open, and a release compares
# its main figures with runs/signoff.csv. RECORD=1 first writes that
# record (then committed) from the checks that give those figures, in a
# run of its own, as sign-off requires.
RECORD        ?=
RECORD_CHECKS  = design,bench,size,placement,routing,parasitics,slack,power,exceptions,constrained,goals
.PHONY: own-checks own-scan-shift own-four-state own-clock-report own-reset-paths own-sram-diodes own-antenna-strict

signoff: eco
	status=0; \
	if [ -n "$(RECORD)" ]; then \
	    $(SIGNOFF) --only $(RECORD_CHECKS) -j $(JOBS) --record --out $(SIGNOFF_OUT)-record || status=1; \
	fi; \
	$(SIGNOFF) -j $(JOBS) --release --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: own-scan-shift own-four-state own-clock-report own-reset-paths own-sram-diodes own-antenna-strict

own-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(FINAL_DB)

own-four-state:
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(ECO_RESULTS)/6_final.v

# The clock report reads sign-off's extracted parasitics of each corner.
own-clock-report:
	test -n "$(call final_spef,slow)" -a -n "$(call final_spef,typ)" -a -n "$(call final_spef,fast)"
	$(MAKE) --no-print-directory -k clock-report CLOCK_DB=$(FINAL_DB) \
	    CLOCK_SPEF_slow=$(call final_spef,slow) CLOCK_SPEF_typical=$(call final_spef,typ) \
	    CLOCK_SPEF_fast=$(call final_spef,fast)

own-reset-paths:
	$(MAKE) --no-print-directory reset-paths RESET_DB=$(FINAL_DB)

own-sram-diodes:
	$(MAKE) --no-print-directory sram-diodes DIODE_DB=$(FINAL_DB)

own-antenna-strict:
	$(MAKE) --no-print-directory antenna-strict

clean:
	rm -rf build/flow build/signoff*
