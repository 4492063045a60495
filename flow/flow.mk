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

.PHONY: synth floorplan place global-place cts grt route final eco

synth:
	$(KEEP) synth
	$(ORFS) synth

floorplan:
	$(KEEP) floorplan
	$(ORFS) floorplan

place:
	$(KEEP) place
	$(ORFS) place

# Global placement, with the scan chains stitched, is as far as CI goes.
# The flow's make runs one step at a time here, even under make -j: its
# synthesis rule names two targets, which a parallel make builds twice.
global-place:
	$(KEEP) place
	$(ORFS) -j1 3_3_place_gp

cts:
	$(KEEP) cts
	$(ORFS) cts

grt:
	$(KEEP) route
	$(ORFS) grt

route:
	$(KEEP) route
	$(ORFS) route

# The flow merges the GDS again on every call (its rule depends on a
# phony target), so a kept final stage is not handed to it.
final:
	$(KEEP) final
	test -f $(FLOW_RESULTS)/6_final.gds || $(ORFS) finish

# The last fixes on the routed block, in the flow variant "eco": rounds
# of findings at three corners (flow/eco_analysis.tcl) and edits
# (flow/eco.tcl), driven by flow/eco.sh, followed by the flow's own final
# report and GDS steps there. Sign-off, the hand-off views and the own
# checks read its results.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bbrx/eco
ECO_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/bbrx/eco
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco
ECO_ENV     = ECO_LIBS_slow="$(CLOCK_LIBS_slow)" ECO_LIBS_typical="$(CLOCK_LIBS_typical)" \
              ECO_LIBS_fast="$(CLOCK_LIBS_fast)" RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
              BBRX_SDC=$(CURDIR)/constraints/bbrx_func.sdc BBRX_FLOW=$(CURDIR)/flow \
              BBRX_SCHEDULE=$(CURDIR)/constraints/skew_schedule.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

eco: final
	$(KEEP) eco $(ECO_RESULTS)
	if [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	    $(ECO_ENV) flow/eco.sh $(FLOW_RESULTS) $(ECO_RESULTS) $(ECO_LOGS) "$(ECO_ORFS)" && \
	    $(ECO_ORFS) do-6_report do-gds; \
	fi
	test -f $(ECO_RESULTS)/6_final.gds

# ======================================================================
# Checks and reports
# ======================================================================

.PHONY: check-floorplan test-check-floorplan place-report place-image final-image scan-shift test-scan-shift

# Floorplan rules on the placed database, or on FLOORPLAN_DB
FLOORPLAN_DB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	FLOORPLAN_DB=$(FLOORPLAN_DB) FLOW_CONFIG=$(FLOW_CONFIG) \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a flipped macro and a port moved south.
test-check-floorplan:
	mkdir -p $(FLOW_WORK)/tests
	FLOORPLAN_DB=$(FLOORPLAN_DB) BAD_DB=$(FLOW_WORK)/tests/bad_floorplan.odb \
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

# The same picture of the final database
final-image:
	klayout -zz -r flow/place_image.py -rd def_file=$(ECO_RESULTS)/6_final.def \
	    -rd lefs="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
	    -rd out=$(FLOW_WORK)/bbrx_final.png -rd width=1600

# Units, macros and the clk_core trunk of the final database, without
# the supply grid
UNIT_IMAGE ?= $(FLOW_WORK)/bbrx_units.png

.PHONY: unit-image

unit-image:
	klayout -zz -r flow/unit_image.py -rd def_file=$(ECO_RESULTS)/6_final.def \
	    -rd lefs="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
	    -rd out=$(UNIT_IMAGE) -rd width=1600

# Shift through every chain of the placed database, or of SCAN_DB.
SCAN_DB ?= $(FLOW_RESULTS)/3_place.odb

scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(FLOW_WORK)/scan_shift $(FLOW_CORES)

# The simulation must fail on chain 3 alone when one of its scan inputs
# is inverted.
test-scan-shift:
	mkdir -p $(FLOW_WORK)/tests
	SCAN_DB=$(SCAN_DB) BAD_DB=$(FLOW_WORK)/tests/broken_chain.odb \
	    $(OPENROAD) tests/cases/broken_chain.tcl
	! scripts/scan_shift.sh $(FLOW_WORK)/tests/broken_chain.odb $(FLOW_WORK)/tests/scan_shift $(FLOW_CORES)
	grep -q "^FAIL chain 3" $(FLOW_WORK)/tests/scan_shift/shift.log
	test $$(grep -c "^FAIL chain" $(FLOW_WORK)/tests/scan_shift/shift.log) -eq 1

# Insertion delay, skew, scheduled offsets and hold buffers, one corner
# a session, as sign-off times them.
CLOCK_DB   ?= $(FLOW_RESULTS)/4_cts.odb
SRAM_NAMES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
kit_libs    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
              $(foreach m,$(SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_$(2).lib)

CLOCK_LIBS_slow    = $(call kit_libs,slow_1p08V_125C,slow_1p08V_125C)
CLOCK_LIBS_typical = $(call kit_libs,typ_1p20V_25C,typ_1p20V_25C)
CLOCK_LIBS_fast    = $(call kit_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# Parasitics of each corner, from sign-off's extraction once routed;
# placement estimates where none is given.
CLOCK_SPEF_slow    ?=
CLOCK_SPEF_typical ?=
CLOCK_SPEF_fast    ?=

.PHONY: clock-report test-clock-report

clock-report: clock-report-slow clock-report-typical clock-report-fast

clock-report-%:
	mkdir -p $(FLOW_WORK)/clock_report
	CLOCK_CORNER=$* CLOCK_DB=$(CLOCK_DB) CLOCK_LIBS="$(CLOCK_LIBS_$*)" CLOCK_SPEF="$(CLOCK_SPEF_$*)" \
	    BBRX_SDC=$(CURDIR)/constraints/bbrx_func.sdc BBRX_FLOW=$(CURDIR)/flow \
	    BBRX_SCHEDULE=$(CURDIR)/constraints/skew_schedule.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(OPENROAD) scripts/clock_report.tcl > $(FLOW_WORK)/clock_report/$*.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL|     |CLOCK)" $(FLOW_WORK)/clock_report/$*.log; exit $$status

# The report must fail on a sink behind twenty delay cells, on hold
# cells worth a tenth of the cell area and on a misstated offset.
test-clock-report:
	mkdir -p $(FLOW_WORK)/tests
	CLOCK_DB=$(CLOCK_DB) BAD_DB=$(FLOW_WORK)/tests/bad_clock_tree.odb \
	    $(OPENROAD) tests/cases/bad_clock_tree.tcl
	CLOCK_CORNER=slow CLOCK_DB=$(FLOW_WORK)/tests/bad_clock_tree.odb CLOCK_LIBS="$(CLOCK_LIBS_slow)" \
	    BBRX_SDC=$(CURDIR)/constraints/bbrx_func.sdc BBRX_FLOW=$(CURDIR)/flow \
	    BBRX_SCHEDULE=$(CURDIR)/tests/cases/bad_skew_schedule.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(OPENROAD) scripts/clock_report.tcl > $(FLOW_WORK)/tests/bad_clock_tree.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL|CLOCK)" $(FLOW_WORK)/tests/bad_clock_tree.log; \
	    test $$status -ne 0 && \
	    grep -q "^FAIL clk_core insertion" $(FLOW_WORK)/tests/bad_clock_tree.log && \
	    grep -q "^FAIL clk_core skew" $(FLOW_WORK)/tests/bad_clock_tree.log && \
	    grep -q "^FAIL offset sram_read" $(FLOW_WORK)/tests/bad_clock_tree.log && \
	    grep -q "^FAIL hold buffers" $(FLOW_WORK)/tests/bad_clock_tree.log

# Supply feed points for sign-off, at the chip's TopMetal2 crossings.
# The file is committed, so it is written again whenever the grid moves.
.PHONY: feed-points

feed-points:
	FEED_DB=$(FLOW_RESULTS)/2_floorplan.odb FEED_POINTS=signoff/bbrx.power.toml \
	    $(OPENROAD) scripts/feed_points.tcl

# Unknown control outputs after reset, on the final netlist once there
# is one, else on the synthesized one.
FOUR_STATE_NETLIST ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.v) $(FLOW_RESULTS)/1_2_yosys.v)
FOUR_STATE_WORK    ?= $(CURDIR)/build/four-state

.PHONY: four-state test-four-state

four-state:
	scripts/four_state.sh $(FOUR_STATE_NETLIST) $(FOUR_STATE_WORK)/netlist

# The check must fail on llr_valid alone when that flop loads an unknown.
test-four-state:
	mkdir -p $(FOUR_STATE_WORK)
	python3 tests/cases/four_state_bad.py $(FOUR_STATE_NETLIST) llr_valid $(FOUR_STATE_WORK)/bad_netlist.v
	! scripts/four_state.sh $(FOUR_STATE_WORK)/bad_netlist.v $(FOUR_STATE_WORK)/bad
	grep -q "^FAIL  llr_valid " $(FOUR_STATE_WORK)/bad/run.log
	test $$(grep -c "^FAIL " $(FOUR_STATE_WORK)/bad/run.log) -eq 1

# ======================================================================
# Hand-off views
# ======================================================================

# Views of the final database. HANDOFF_DB may name an earlier stage, and
# HANDOFF_PARASITICS=placement times one that is not routed from its
# placement, in which case the SPEF and GDS steps fail.
HANDOFF_DB         ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS        ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_PARASITICS ?= spef
HANDOFF_DIR        ?= $(CURDIR)/build/handoff
HANDOFF_LOGS        = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS     = slow typical fast
HANDOFF_MODES       = func shift

# Sign-off judges the block on one extraction with the platform's OpenRCX
# rules, its capacitance scaled by 1.12 at the slow corner and 0.88 at the
# fast one and its resistance as extracted. The SPEF handed over is that
# extraction, so that the chip times the block as it was signed off. The
# spread of the kit's own maximum and minimum rules against their nominal
# ones (resistance 1.016 and 0.984, capacitance 1.114 and 0.877) is a
# second estimate of the same corners, and timed against it the block
# would not show the slack that sign-off measured.
HANDOFF_RULES       = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_RC_slow     = 1.0 1.12
HANDOFF_RC_typical  = 1.0 1.0
HANDOFF_RC_fast     = 1.0 0.88

handoff_parasitics = $(if $(filter placement,$(HANDOFF_PARASITICS)),placement,$(HANDOFF_DIR)/bbrx_$(1).spef)
handoff_needs_spef = $(if $(filter placement,$(HANDOFF_PARASITICS)),,handoff-spef)

# Mode and corner of a stem such as func-slow
handoff_mode   = $(firstword $(subst -, ,$(1)))
handoff_corner = $(lastword $(subst -, ,$(1)))

HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_STA = sta -no_init -no_splash -threads $(FLOW_CORES) -exit

# A session's log is shown from its end when it fails.
handoff_run = $(HANDOFF_ENV) $(OPENROAD) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || \
              { grep -v ODB-0227 $(HANDOFF_LOGS)/$(2).log | tail -n 30; exit 1; }

HANDOFF_LIBERTY     = $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),handoff-lib-$(m)-$(c)))
HANDOFF_CONSTRAINTS = $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),handoff-sdc-$(m)-$(c)))

.PHONY: handoff handoff-dir handoff-gds handoff-abstract handoff-sdc handoff-sinks handoff-spef handoff-liberty handoff-schedule

handoff: handoff-gds handoff-abstract handoff-sdc handoff-spef handoff-liberty handoff-schedule handoff-pins
	ls -l $(HANDOFF_DIR)

handoff-dir:
	mkdir -p $(HANDOFF_LOGS)

handoff-gds: handoff-dir
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/bbrx.gds

handoff-abstract: handoff-dir
	HANDOFF_STEP=abstract HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_LIBS="$(CLOCK_LIBS_slow)" \
	    $(call handoff_run,flow/handoff.tcl,abstract)

# Constraints that read without sign-off's helper, one file for each mode
# and corner (flow/handoff_sdc.tcl), and the schedule with its sinks named.
handoff-sdc: $(HANDOFF_CONSTRAINTS) handoff-sinks

handoff-sdc-%: handoff-dir $(handoff_needs_spef)
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	    HANDOFF_OUT=$(HANDOFF_DIR)/bbrx_$(subst -,_,$*).sdc HANDOFF_SDC=constraints/bbrx_$(call handoff_mode,$*).sdc \
	    HANDOFF_LIBS="$(CLOCK_LIBS_$(call handoff_corner,$*))" \
	    HANDOFF_PARASITICS=$(call handoff_parasitics,$(call handoff_corner,$*)) \
	    $(call handoff_run,flow/handoff_sdc.tcl,sdc_$(subst -,_,$*))

handoff-sinks: handoff-dir
	HANDOFF_STEP=sinks HANDOFF_OUT=$(HANDOFF_DIR)/skew_schedule.tcl HANDOFF_LIBS="$(CLOCK_LIBS_slow)" \
	    BBRX_FLOW=$(CURDIR)/flow BBRX_SCHEDULE=$(CURDIR)/constraints/skew_schedule.tcl \
	    $(call handoff_run,flow/handoff.tcl,sinks)

handoff-spef: $(foreach c,$(HANDOFF_CORNERS),handoff-spef-$(c))

handoff-spef-%: handoff-dir
	HANDOFF_STEP=spef HANDOFF_OUT=$(HANDOFF_DIR)/bbrx_$*.spef HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_RC="$(HANDOFF_RC_$*)" \
	    HANDOFF_LIBS="$(CLOCK_LIBS_$*)" $(call handoff_run,flow/handoff.tcl,spef_$*)

# One session for each mode and corner, with that corner's libraries
# alone, so that no other corner's delays enter the view. It writes a late
# and an early model, which a chip reads with read_liberty -max and -min,
# and keeps write_timing_model's own in the logs.
handoff-liberty: $(HANDOFF_LIBERTY)

handoff-lib-%: handoff-dir $(handoff_needs_spef)
	HANDOFF_STEP=liberty HANDOFF_OUT=$(HANDOFF_DIR)/bbrx_$(subst -,_,$*)_late.lib \
	    HANDOFF_EARLY=$(HANDOFF_DIR)/bbrx_$(subst -,_,$*)_early.lib \
	    HANDOFF_MODEL=$(HANDOFF_LOGS)/lib_$(subst -,_,$*)_tool.lib \
	    HANDOFF_SDC=constraints/bbrx_$(firstword $(subst -, ,$*)).sdc \
	    HANDOFF_LIBS="$(CLOCK_LIBS_$(lastword $(subst -, ,$*)))" \
	    HANDOFF_PARASITICS=$(call handoff_parasitics,$(lastword $(subst -, ,$*))) \
	    $(call handoff_run,flow/handoff.tcl,lib_$(subst -,_,$*))

# The built offsets and the slack they buy, one corner a session, then
# the corners' summary tables (flow/handoff_skew.tcl in tclsh).
handoff-schedule: $(foreach c,$(HANDOFF_CORNERS),handoff-schedule-$(c))
	HANDOFF_TABLE=$(HANDOFF_LOGS)/schedule_table.txt \
	    HANDOFF_ROWS="$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/schedule_rows_$(c).txt)" \
	    tclsh flow/handoff_skew.tcl
	cat $(HANDOFF_LOGS)/schedule_table.txt $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/schedule_$(c).txt) \
	    > $(HANDOFF_DIR)/bbrx_skew_schedule.txt

handoff-schedule-%: handoff-dir $(handoff_needs_spef)
	HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF_LOGS)/schedule_$*.txt HANDOFF_LIBS="$(CLOCK_LIBS_$*)" \
	    HANDOFF_ROWS=$(HANDOFF_LOGS)/schedule_rows_$*.txt \
	    HANDOFF_PARASITICS=$(call handoff_parasitics,$*) BBRX_SDC=$(CURDIR)/constraints/bbrx_func.sdc \
	    BBRX_FLOW=$(CURDIR)/flow BBRX_SCHEDULE=$(CURDIR)/constraints/skew_schedule.tcl \
	    $(call handoff_run,flow/handoff_skew.tcl,schedule_$*)

# ----------------------------------------------------------------------
# Checks of the written views
# ----------------------------------------------------------------------

.PHONY: handoff-checks handoff-readback test-handoff-readback handoff-arcs test-handoff-arcs

handoff-checks: handoff-readback test-handoff-readback handoff-arcs test-handoff-arcs

# Port slacks of the block's own session (the database and the project's
# constraints with sign-off's helper) against plain sta on the hand-off
# netlist and stand-alone constraints, with the same SPEF and libraries,
# at the sign-off corners. A figure more than 1 ps apart, or a scheduled
# sink that the hand-off names differently, fails.
HANDOFF_READBACK = $(foreach m,$(HANDOFF_MODES),$(foreach c,slow fast,handoff-readback-$(m)-$(c)))

handoff_ports = PORTS_MODE=$(call handoff_mode,$(1)) PORTS_CORNER=$(call handoff_corner,$(1)) \
                PORTS_LIBS="$(CLOCK_LIBS_$(call handoff_corner,$(1)))" \
                PORTS_SPEF=$(HANDOFF_DIR)/bbrx_$(call handoff_corner,$(1)).spef

handoff_standalone = PORTS_DESIGN=standalone $(call handoff_ports,$(1)) PORTS_NETLIST=$(HANDOFF_DIR)/bbrx.v \
                     PORTS_SCHEDULE=$(HANDOFF_DIR)/skew_schedule.tcl \
                     PORTS_REFERENCE=$(HANDOFF_LOGS)/ports_block_$(1).txt

handoff-readback: $(HANDOFF_READBACK)
	cat $(foreach t,$(HANDOFF_READBACK),$(HANDOFF_LOGS)/$(t).log) > $(HANDOFF_LOGS)/readback.txt

handoff-readback-%: handoff-dir
	PORTS_DESIGN=block $(call handoff_ports,$*) PORTS_DB=$(HANDOFF_DB) PORTS_SDC=constraints/bbrx_$(call handoff_mode,$*).sdc \
	    BBRX_FLOW=$(CURDIR)/flow BBRX_SCHEDULE=$(CURDIR)/constraints/skew_schedule.tcl \
	    PORTS_OUT=$(HANDOFF_LOGS)/ports_block_$*.txt \
	    $(OPENROAD) scripts/handoff_ports.tcl > $(HANDOFF_LOGS)/ports_block_$*.log 2>&1 || \
	    { grep -v ODB-0227 $(HANDOFF_LOGS)/ports_block_$*.log | tail -n 30; exit 1; }
	$(call handoff_standalone,$*) PORTS_SDC=$(HANDOFF_DIR)/bbrx_$(subst -,_,$*).sdc \
	    PORTS_OUT=$(HANDOFF_LOGS)/ports_standalone_$*.txt \
	    $(HANDOFF_STA) scripts/handoff_ports.tcl > $(HANDOFF_LOGS)/$@.log 2>&1; \
	    status=$$?; grep -E "^(Mode|func|shift|ok|FAIL|Error)" $(HANDOFF_LOGS)/$@.log; \
	    test $$status -eq 0 && grep -q "^ok   .*every port slack" $(HANDOFF_LOGS)/$@.log

# The read-back must fail on llr_ready alone when its budget in the
# stand-alone constraints is 50 ps later.
test-handoff-readback: handoff-readback-func-slow
	mkdir -p $(HANDOFF_DIR)/tests
	tclsh tests/cases/bad_handoff_sdc.tcl $(HANDOFF_DIR)/bbrx_func_slow.sdc $(HANDOFF_DIR)/tests/bad_func_slow.sdc
	$(call handoff_standalone,func-slow) PORTS_SDC=$(HANDOFF_DIR)/tests/bad_func_slow.sdc \
	    PORTS_OUT=$(HANDOFF_DIR)/tests/ports_bad_func_slow.txt \
	    $(HANDOFF_STA) scripts/handoff_ports.tcl > $(HANDOFF_DIR)/tests/bad_readback.log 2>&1; \
	    status=$$?; grep -E "^(Mode|func|ok|FAIL|Error)" $(HANDOFF_DIR)/tests/bad_readback.log; \
	    test $$status -ne 0 && \
	    grep -q "^func   slow     llr_ready  setup .*  FAIL$$" $(HANDOFF_DIR)/tests/bad_readback.log && \
	    test $$(grep -c "  FAIL$$" $(HANDOFF_DIR)/tests/bad_readback.log) -eq 1

# Arcs of each pair of Liberty models, read in plain sta, against the
# flat block with its derates at the same corner (scripts/handoff_arcs.tcl),
# port by port on both edges, as a table in $(HANDOFF_LOGS)/arcs.rst. An
# edge on which a model is more optimistic than the flat block fails.
HANDOFF_ARCS = $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),handoff-arcs-$(m)-$(c)))

handoff_model_arcs = ARCS_ROLE=model ARCS_MODE=$(call handoff_mode,$(1)) ARCS_CORNER=$(call handoff_corner,$(1)) \
                     ARCS_LATE=$(HANDOFF_DIR)/bbrx_$(subst -,_,$(1))_late.lib ARCS_EARLY=$(2) \
                     ARCS_NETLIST=$(HANDOFF_DIR)/bbrx.v ARCS_WRAPPER=$(HANDOFF_LOGS)/arcs_top_$(1).v \
                     ARCS_FLAT=$(HANDOFF_LOGS)/arcs_flat_$(1).txt ARCS_OUT=$(3)

handoff-arcs: $(HANDOFF_ARCS)
	ARCS_ROLE=table ARCS_OUT=$(HANDOFF_LOGS)/arcs.rst \
	    ARCS_FILES="$(foreach t,$(HANDOFF_ARCS),$(HANDOFF_LOGS)/$(t).txt)" tclsh scripts/handoff_arcs.tcl

handoff-arcs-%: handoff-dir
	ARCS_ROLE=flat ARCS_MODE=$(call handoff_mode,$*) ARCS_LIBS="$(CLOCK_LIBS_$(call handoff_corner,$*))" \
	    ARCS_DB=$(HANDOFF_DB) ARCS_SPEF=$(HANDOFF_DIR)/bbrx_$(call handoff_corner,$*).spef \
	    ARCS_SDC=constraints/bbrx_$(call handoff_mode,$*).sdc ARCS_OUT=$(HANDOFF_LOGS)/arcs_flat_$*.txt \
	    $(OPENROAD) scripts/handoff_arcs.tcl > $(HANDOFF_LOGS)/arcs_flat_$*.log 2>&1 || \
	    { grep -v ODB-0227 $(HANDOFF_LOGS)/arcs_flat_$*.log | tail -n 30; exit 1; }
	$(call handoff_model_arcs,$*,$(HANDOFF_DIR)/bbrx_$(subst -,_,$*)_early.lib,$(HANDOFF_LOGS)/$@.txt) \
	    $(HANDOFF_STA) scripts/handoff_arcs.tcl > $(HANDOFF_LOGS)/$@.log 2>&1 || \
	    { tail -n 30 $(HANDOFF_LOGS)/$@.log; exit 1; }

# The comparison must fail on exactly two edges of an early model in
# which llr_data[0] leaves 50 ps later and adc_valid holds 50 ps less
# (tests/cases/bad_handoff_lib.tcl).
test-handoff-arcs: handoff-arcs-func-slow
	mkdir -p $(HANDOFF_DIR)/tests
	tclsh tests/cases/bad_handoff_lib.tcl $(HANDOFF_DIR)/bbrx_func_slow_early.lib $(HANDOFF_DIR)/tests/bad_func_slow_early.lib
	$(call handoff_model_arcs,func-slow,$(HANDOFF_DIR)/tests/bad_func_slow_early.lib,$(HANDOFF_DIR)/tests/arcs_bad_func_slow.txt) \
	    $(HANDOFF_STA) scripts/handoff_arcs.tcl > $(HANDOFF_DIR)/tests/bad_arcs_model.log 2>&1 || \
	    { tail -n 30 $(HANDOFF_DIR)/tests/bad_arcs_model.log; exit 1; }
	ARCS_ROLE=table ARCS_OUT=$(HANDOFF_DIR)/tests/bad_arcs.rst ARCS_FILES=$(HANDOFF_DIR)/tests/arcs_bad_func_slow.txt \
	    tclsh scripts/handoff_arcs.tcl > $(HANDOFF_DIR)/tests/bad_arcs.log 2>&1; \
	    status=$$?; cat $(HANDOFF_DIR)/tests/bad_arcs.log; \
	    test $$status -ne 0 && \
	    grep -q "^func  *slow  *llr_outputs  *clock to output, early  *clk_core  *llr_data\[0\] .* FAIL" $(HANDOFF_DIR)/tests/bad_arcs.log && \
	    grep -q "^func  *slow  *adc_inputs  *hold  *clk_adc  *adc_valid .* FAIL" $(HANDOFF_DIR)/tests/bad_arcs.log && \
	    test $$(grep -c " FAIL" $(HANDOFF_DIR)/tests/bad_arcs.log) -eq 2

# Pins by edge and layer, supply straps and the block's shapes nearest
# each die edge, for the chip floorplan
.PHONY: handoff-pins

handoff-pins: handoff-dir
	PIN_DB=$(HANDOFF_DB) PIN_TABLE=$(HANDOFF_DIR)/bbrx_pins.txt \
	    $(call handoff_run,scripts/pin_table.tcl,pins)
	grep -E "FLW-095[47]" $(HANDOFF_LOGS)/pins.log

# ======================================================================
# Antennas
# ======================================================================

.PHONY: sram-diodes test-sram-diodes antenna-strict test-antenna-strict

# A diode or tie cell beside every SRAM input and every gate that an SRAM
# drives, on the final database or on DIODE_DB
DIODE_DB ?= $(ECO_RESULTS)/6_final.odb

sram-diodes:
	DIODE_DB=$(DIODE_DB) BBRX_FLOW=$(CURDIR)/flow $(OPENROAD) scripts/sram_diodes_check.tcl \
	    > $(FLOW_WORK)/sram_diodes.log 2>&1; \
	    status=$$?; grep -E "^(SRAM|ok|FAIL)" $(FLOW_WORK)/sram_diodes.log | head -n 40; exit $$status

# The check must pass on a database with the flow's diodes and fail on
# exactly the pins of one net whose diodes are removed. Without diodes in
# DIODE_DB, the case adds them as the flow does.
test-sram-diodes:
	mkdir -p $(FLOW_WORK)/tests
	DIODE_DB=$(DIODE_DB) BBRX_FLOW=$(CURDIR)/flow GOOD_DB=$(FLOW_WORK)/tests/diodes_good.odb \
	    BAD_DB=$(FLOW_WORK)/tests/diodes_bad.odb EXPECTED=$(FLOW_WORK)/tests/diodes_expected.txt \
	    $(OPENROAD) tests/cases/bare_sram_pin.tcl > $(FLOW_WORK)/tests/diodes_case.log 2>&1 || \
	    { tail -n 20 $(FLOW_WORK)/tests/diodes_case.log; exit 1; }
	$(MAKE) --no-print-directory sram-diodes DIODE_DB=$(FLOW_WORK)/tests/diodes_good.odb
	DIODE_DB=$(FLOW_WORK)/tests/diodes_bad.odb BBRX_FLOW=$(CURDIR)/flow \
	    $(OPENROAD) scripts/sram_diodes_check.tcl > $(FLOW_WORK)/tests/diodes_bad.log 2>&1; \
	    status=$$?; grep -E "^(SRAM|ok|FAIL)" $(FLOW_WORK)/tests/diodes_bad.log; \
	    test $$status -ne 0 && test -s $(FLOW_WORK)/tests/diodes_expected.txt && \
	    diff <(sed -n 's/^SRAM diode missing at \([^ ]*\) .*/\1/p' $(FLOW_WORK)/tests/diodes_bad.log | sort) \
	         $(FLOW_WORK)/tests/diodes_expected.txt

# Cumulative antenna ratios on the final GDS, with the kit's deck changed
# so that a diffusion protects a gate only from the metal that joins it
# (scripts/antenna_strict.sh)
ANTENNA_GDS ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_DEF ?= $(ECO_RESULTS)/6_final.def
ANTENNA_DIR  = $(FLOW_WORK)/antenna

antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) bbrx $(ANTENNA_DIR)/bbrx $(FLOW_CORES) $(ANTENNA_DEF) \
	    $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)

# The check must fail on an inverter input on 125 um of Metal2 (ratio
# 258.9) and on an SRAM address pin on 200 um (549.9, gates inside the
# macro), and pass on the same pins on 50 and 5 um.
ANTENNA_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
ANTENNA_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
antenna_gds   = python3 tests/cases/antenna_case.py $(1) $(ANTENNA_DIR)/tests/$(2).gds $(3) $(4)
antenna_run   = scripts/antenna_strict.sh $(ANTENNA_DIR)/tests/$(1).gds antenna_case $(ANTENNA_DIR)/tests/$(1) 1

test-antenna-strict:
	mkdir -p $(ANTENNA_DIR)/tests
	$(call antenna_gds,$(ANTENNA_CELLS),inverter_short,50,sg13g2_inv_1)
	$(call antenna_gds,$(ANTENNA_CELLS),inverter_long,125,sg13g2_inv_1)
	$(call antenna_gds,$(ANTENNA_SRAM),sram_short,5,RM_IHPSG13_1P_64x64_c2_bm_bist)
	$(call antenna_gds,$(ANTENNA_SRAM),sram_long,200,RM_IHPSG13_1P_64x64_c2_bm_bist)
	$(call antenna_run,inverter_short)
	$(call antenna_run,sram_short)
	! $(call antenna_run,inverter_long)
	! $(call antenna_run,sram_long)
	grep -q "^FAIL  *258\.9 on Metal2 " $(ANTENNA_DIR)/tests/inverter_long/report.txt
	grep -q "^FAIL  antenna: 2 gates in 2 groups" $(ANTENNA_DIR)/tests/inverter_long/report.txt
	grep -q "^FAIL  *549\.9 on Metal2 " $(ANTENNA_DIR)/tests/sram_long/report.txt
	grep -q "^FAIL  antenna: 2 gates in 2 groups" $(ANTENNA_DIR)/tests/sram_long/report.txt
