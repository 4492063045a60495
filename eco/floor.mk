# ----------------------------------------------------------------------
# floor.mk : Release 1.1, the detector floor as a functional ECO
# ----------------------------------------------------------------------

# The patches apply to a copy of the sources under build/floor/src:
# eco/floor.patch adds FLOOR with its model and bench runs, and
# eco/rotation_check.patch limits an equalizer assertion to the cases
# that the interface defines. The ECO works on the final database of
# release 1.0 (flow variant "eco") in the flow variant "floor". Release
# 1.0's own sources and stages are never touched.
FLOOR_SRC      = build/floor/src
FLOOR_PATCHES  = eco/floor.patch eco/rotation_check.patch
FLOOR_CONFIG   = signoff/bbrx_floor.toml
FLOOR_SIGNOFF  = signoff run $(FLOOR_CONFIG)
FLOOR_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/bbrx/floor
FLOOR_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/bbrx/floor
FLOOR_ORFS     = $(ORFS) FLOW_VARIANT=floor
FLOOR_OUT      = build/signoff/bbrx_floor
FLOOR_KEEP     = python3 eco/floor_keep.py $(FLOOR_RESULTS)

.PHONY: floor-src floor-bench floor-mutants floor-coverage floor-synth floor-splice floor-eco \
        signoff-floor floor-own-checks handoff-floor handoff-checks-floor floor-image

# ======================================================================
# Patched sources
# ======================================================================

# design.json of the copy names its files from the project's root, as
# sign-off and the flow read them, and the bench reads the copy's cases.
floor-src:
	rm -rf $(FLOOR_SRC)
	mkdir -p $(FLOOR_SRC)
	cp -r rtl tb model tests design.json $(FLOOR_SRC)/
	for patch in $(FLOOR_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(FLOOR_SRC) < $$patch || exit 1; \
	done
	python3 eco/floor_design.py $(FLOOR_SRC)

floor-bench: floor-src
	$(FLOOR_SIGNOFF) --only lock,design,bench -j $(JOBS) --out build/signoff-floor-bench

floor-mutants: floor-src
	$(FLOOR_SIGNOFF) --only mutants -j $(JOBS) --out build/signoff-floor-mutants

floor-coverage: floor-src
	$(FLOOR_SIGNOFF) --only coverage -j $(JOBS) --out build/signoff-floor-coverage

# ======================================================================
# Synthesis of the patched RTL
# ======================================================================

# The same synthesis as release 1.0, in its own variant. Its netlist is
# files.synth of the ECO's sign-off, and the source of the new cones.
floor_files = $(addprefix $(CURDIR)/$(FLOOR_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

floor-synth: floor-src
	$(FLOOR_KEEP) synth $(FLOOR_SRC)
	test -f $(FLOOR_RESULTS)/1_2_yosys.v || $(FLOOR_ORFS) VERILOG_FILES="$(floor_files)" synth

# ======================================================================
# The ECO on the routed release 1.0
# ======================================================================

# The new registers' and the changed registers' fan-in cones are taken
# from the patched netlist (eco/floor_cones.py) and built into the
# release database with the new cells placed, clocked, stitched and
# routed (eco/floor_splice.tcl). The closure rounds of release 1.0 then
# run on the result (eco/floor_rounds.sh), followed by the flow's final
# report and GDS.
floor-splice: eco floor-synth
	$(FLOOR_KEEP) splice $(FLOOR_SRC)
	if [ ! -f $(FLOOR_RESULTS)/6_0_floor_1.odb ]; then \
	    python3 eco/floor_cones.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOOR_RESULTS)/1_2_yosys.v \
	        eco/floor_changed.txt $(FLOOR_RESULTS)/floor_cones.json && \
	    cp $(ECO_RESULTS)/6_final.odb $(FLOOR_RESULTS)/6_0_floor_0.odb && \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(FLOOR_RESULTS)/6_0_floor_start.sdc && \
	    FLOOR_DB_IN=$(FLOOR_RESULTS)/6_0_floor_0.odb FLOOR_SDC_IN=$(FLOOR_RESULTS)/6_0_floor_start.sdc \
	    FLOOR_DB_OUT=$(FLOOR_RESULTS)/6_0_floor_1.odb FLOOR_CONES=$(FLOOR_RESULTS)/floor_cones.json \
	        $(FLOOR_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/floor_splice.tcl RUN_LOG_NAME_STEM=6_0_floor_1 > /dev/null; \
	    status=$$?; grep "^FLOOR " $(FLOOR_LOGS)/6_0_floor_1.log | grep -v "^FLOOR removed [^0-9]"; \
	    test $$status -eq 0; \
	fi
	test -f $(FLOOR_RESULTS)/6_0_floor_1.odb

floor-eco: floor-splice
	$(FLOOR_KEEP) eco $(FLOOR_SRC)
	if [ ! -f $(FLOOR_RESULTS)/6_final.gds ]; then \
	    $(ECO_ENV) eco/floor_rounds.sh $(FLOOR_RESULTS) $(FLOOR_LOGS) "$(FLOOR_ORFS)" && \
	    $(FLOOR_ORFS) do-6_report do-gds; \
	fi
	test -f $(FLOOR_RESULTS)/6_final.gds

# ======================================================================
# Sign-off of release 1.1
# ======================================================================

# Release 1.0 to GDS with its closure ECO, the functional ECO, sign-off
# at the release bars (with RECORD=1 its record first, in a run of its
# own) and the own checks, on the ECO's database.
FLOOR_DB = $(FLOOR_RESULTS)/6_final.odb

# The goals of the ECO's configuration include cells_moved and
# cells_added, which only the frozen check measures, so the record run
# needs that check beside release 1.0's.
FLOOR_RECORD_CHECKS = $(RECORD_CHECKS),frozen

signoff-floor: floor-eco
	status=0; \
	if [ -n "$(RECORD)" ]; then \
	    $(FLOOR_SIGNOFF) --only $(FLOOR_RECORD_CHECKS) -j $(JOBS) --record --out $(FLOOR_OUT)-record || status=1; \
	fi; \
	$(FLOOR_SIGNOFF) -j $(JOBS) --release --out $(FLOOR_OUT) || status=1; \
	$(MAKE) --no-print-directory -k floor-own-checks || status=1; \
	exit $$status

floor-own-checks:
	$(MAKE) --no-print-directory -k own-checks ECO_RESULTS=$(FLOOR_RESULTS) FINAL_DB=$(FLOOR_DB) \
	    SIGNOFF_OUT=$(FLOOR_OUT) FOUR_STATE_WORK=$(CURDIR)/build/four-state-floor

# ======================================================================
# Hand-off views of release 1.1
# ======================================================================

FLOOR_HANDOFF = HANDOFF_DB=$(FLOOR_DB) HANDOFF_GDS=$(FLOOR_RESULTS)/6_final.gds \
                HANDOFF_DIR=$(CURDIR)/build/handoff-floor

handoff-floor:
	$(MAKE) --no-print-directory handoff $(FLOOR_HANDOFF)

handoff-checks-floor:
	$(MAKE) --no-print-directory handoff-checks $(FLOOR_HANDOFF)

# ======================================================================
# Picture of the ECO's cells
# ======================================================================

FLOOR_IMAGE ?= $(FLOW_WORK)/bbrx_floor_cells.png

floor-image:
	klayout -zz -r eco/floor_image.py -rd def_file=$(FLOOR_RESULTS)/6_final.def \
	    -rd lefs="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)" \
	    -rd out=$(FLOOR_IMAGE) -rd width=1600
