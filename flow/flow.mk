# ----------------------------------------------------------------------
# flow.mk : ORFS stage targets of bbrx
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_CORES   ?= 8
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_CONFIG  := $(CURDIR)/flow/config.mk
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/bbrx/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

# A setting as the flow resolves it.
flow_setting = $(shell $(ORFS) -s print-$(1) | sed 's/^[A-Z_]*: //')

OPENROAD = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

# A stage is kept while its inputs' content is unchanged, whatever their
# dates, so a fresh checkout reuses the databases under build/.
KEEP = python3 flow/stage_keep.py $(FLOW_RESULTS)

# ======================================================================
# Stages
# ======================================================================

.PHONY: synth floorplan place cts route final

synth:
	$(KEEP) synth $(FLOW_CORES)
	$(ORFS) synth

floorplan:
	$(KEEP) floorplan $(FLOW_CORES)
	$(ORFS) floorplan

place:
	$(KEEP) place $(FLOW_CORES)
	$(ORFS) place

cts:
	$(KEEP) cts $(FLOW_CORES)
	$(ORFS) cts

route:
	$(KEEP) route $(FLOW_CORES)
	$(ORFS) route

final:
	$(KEEP) final $(FLOW_CORES)
	$(ORFS) finish

# ======================================================================
# Checks and reports
# ======================================================================

.PHONY: check-floorplan test-check-floorplan place-report place-image

check-floorplan:
	FLOORPLAN_DB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_CONFIG) \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a flipped macro and a port moved south.
test-check-floorplan:
	mkdir -p $(FLOW_WORK)/tests
	FLOORPLAN_DB=$(FLOW_RESULTS)/3_place.odb BAD_DB=$(FLOW_WORK)/tests/bad_floorplan.odb \
	    $(OPENROAD) tests/cases/bad_floorplan.tcl
	FLOORPLAN_DB=$(FLOW_WORK)/tests/bad_floorplan.odb FLOW_CONFIG=$(FLOW_CONFIG) \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_WORK)/tests/bad_floorplan.log 2>&1; \
	    status=$$?; cat $(FLOW_WORK)/tests/bad_floorplan.log; \
	    test $$status -ne 0 && \
	    grep -q "FAIL orientation u_weights" $(FLOW_WORK)/tests/bad_floorplan.log && \
	    grep -q "FAIL side cfg_ack" $(FLOW_WORK)/tests/bad_floorplan.log

place-report:
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_WORK=$(FLOW_WORK) BBRX_SDC=$(CURDIR)/constraints/bbrx_func.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    SLOW_LIBS="$(call flow_setting,SLOW_LIB_FILES)" FAST_LIBS="$(call flow_setting,FAST_LIB_FILES)" \
	    $(OPENROAD) flow/place_report.tcl > $(FLOW_WORK)/place_report.log 2>&1; \
	    status=$$?; grep -v "ODB-0227" $(FLOW_WORK)/place_report.log; exit $$status

place-image:
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def" > $(FLOW_WORK)/write_def.tcl
	$(OPENROAD) $(FLOW_WORK)/write_def.tcl > /dev/null
	klayout -zz -r flow/place_image.py -rd def_file=$(FLOW_WORK)/3_place.def \
	    -rd lefs="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
	    -rd out=$(FLOW_WORK)/bbrx_placed.png -rd width=1600
