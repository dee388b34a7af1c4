# Eder-SRE build: model cases, RTL checks, sign-off and the physical flow

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/eder_sre.toml
THREADS ?= 8

.PHONY: all test cases selfcheck unit lint lanes bench mutants coverage early check-floorplan clean

all: test

# generated files: test cases and the NCO table
cases:
	$(PYTHON) model/gen_nco_table.py --out rtl/nco_table.sv
	$(PYTHON) model/gen_cases.py --out tests/cases

selfcheck:
	$(PYTHON) model/selfcheck.py

# RTL checks
lint:
	mkdir -p build/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Itests/models tests/models/lint.vlt \
	  $$($(PYTHON) scripts/design_files.py) tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram_256x64.sv \
	  --top-module eder_sre

lanes:
	bash scripts/lint_lanes.sh

unit:
	bash tests/unit/run.sh

# sign-off command, function group
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

include flow/flow.mk

# CI's placement: global placement, then the constraint, macro and supply
# gates, the early sign-off and the floorplan and scan check on it
.PHONY: ci-place ci-gates ci-early ci-check picture
ci-place: $(FLOW_DIR)/global.odb

# Global placement runs on four threads whatever THREADS is. It writes the
# same database at 4, 6, 8 and 12 threads, and next to a running flow four
# finished first, since the placer's threads wait on each other.
GLOBAL_PLACE_THREADS = 4

$(FLOW_DIR)/global.sha: FORCE | $(FLOW_DIR)/pdn.odb
	sha256sum $(FLOW_DIR)/pdn.sha flow/global_place.tcl flow/placement_gates.tcl flow/scan.tcl constraints/func.sdc > $@.new
	echo 'threads $(GLOBAL_PLACE_THREADS)' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/global.sha
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -exit -threads $(GLOBAL_PLACE_THREADS) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/global_place.log

ci-gates: $(FLOW_DIR)/global.odb
	GLOBAL_STEP=gates $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/logs/global_gates.log

ci-early: $(FLOW_DIR)/global.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/global.odb --out build/signoff/early

ci-check: $(FLOW_DIR)/global.odb
	CHECK_DB=$(FLOW_DIR)/global.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# Both chain walkers, the floorplan check's and the scan shift's chain table,
# must fail on a database with one chain cut (tests/probes/broken_scan_chain.tcl);
# this target passes only if both do, each with its own message.
.PHONY: probe-scan-chains
probe-scan-chains: $(FLOW_DIR)/global.odb
	PROBE_IN=$(FLOW_DIR)/global.odb PROBE_OUT=$(FLOW_DIR)/probe_broken_chain.odb \
	  $(OPENROAD) tests/probes/broken_scan_chain.tcl 2>&1 | tee $(FLOW_DIR)/logs/probe_broken_chain.log
	if CHECK_DB=$(FLOW_DIR)/probe_broken_chain.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/logs/probe_check_floorplan.log 2>&1; then
	  echo "probe-scan-chains: the floorplan check passed a cut chain"; exit 1
	fi
	grep '^FAIL scan-chains: chain 3 does not reach' $(FLOW_DIR)/logs/probe_check_floorplan.log
	if SCAN_DB=$(FLOW_DIR)/probe_broken_chain.odb DFT_DIR=$(FLOW_DIR)/probe_dft $(OPENROAD) scripts/scan_shift.tcl \
	    > $(FLOW_DIR)/logs/probe_scan_shift.log 2>&1; then
	  echo "probe-scan-chains: the scan shift's chain table passed a cut chain"; exit 1
	fi
	grep 'chain 3 does not reach scan_out\[3\]' $(FLOW_DIR)/logs/probe_scan_shift.log
	echo "probe-scan-chains: both chain walkers failed on the cut chain, as they must"

# test mode, reset and loop checks
.PHONY: scan-shift x-check loop-paths
scan-shift: $(FLOW_DIR)/placed.odb
	FLOW_DIR=$(FLOW_DIR) bash scripts/scan_shift.sh 2>&1 | tee $(FLOW_DIR)/logs/scan_shift.log

x-check:
	bash scripts/x_check.sh

loop-paths: $(FLOW_DIR)/placed.odb
	$(OPENROAD) scripts/loop_paths.tcl 2>&1 | tee $(FLOW_DIR)/logs/loop_paths.log

# Per-register hold margins for the detailed-route stage, flow/hold_margins.txt
# (generated; committed beside scripts/hold_margins.py and
# flow/hold_reference.tcl). HOLD_REF_SIGNOFF names the timing folder of a
# whole sign-off run of a routed layout, HOLD_REF_DB that layout's
# detailed-route checkpoint (routed_input.odb, global routes and fillers).
.PHONY: hold-margins
hold-margins:
	test -d "$(HOLD_REF_SIGNOFF)" -a -f "$(HOLD_REF_DB)"
	mkdir -p build/hold_ref
	python3 scripts/hold_margins.py candidates $(HOLD_REF_SIGNOFF) build/hold_ref/candidates.txt
	FLOW_DIR=$(FLOW_DIR) HOLD_REF_DB=$(HOLD_REF_DB) HOLD_REF_PINS=build/hold_ref/candidates.txt HOLD_REF_OUT=build/hold_ref/global_slacks.txt \
	  openroad -no_init -exit -threads $(THREADS) flow/hold_reference.tcl 2>&1 | tee build/hold_ref/hold_reference.log
	python3 scripts/hold_margins.py margins $(HOLD_REF_SIGNOFF) build/hold_ref/global_slacks.txt build/hold_ref/candidates.txt flow/hold_margins.txt

# layout picture for runs/, of the final layout unless PICTURE_DB names another
PICTURE_DB ?= $(FLOW_DIR)/final/eder_sre.odb
picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(FLOW_DIR)/picture_boxes.txt openroad -no_init -exit flow/picture.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW_DIR)/picture_boxes.txt runs/layout.png --size 600

# hand-off views for chip integration: GDS, LEF abstract, Liberty at SS and
# FF, the scan-inserted netlist, SPEF and the SDC of both modes, in
# build/flow/handoff. The SPEF comes from the platform's OpenRCX rules; the
# sign-off command extracts its own for its checks.
HANDOFF_DIR = $(FLOW_DIR)/handoff
.PHONY: handoff
handoff: $(HANDOFF_DIR)/eder_sre_slow.lib $(HANDOFF_DIR)/eder_sre_fast.lib $(FLOW_DIR)/final/eder_sre.gds $(FLOW_DIR)/final/eder_sre.lef
	cp $(FLOW_DIR)/final/eder_sre.gds $(FLOW_DIR)/final/eder_sre.lef $(FLOW_DIR)/final/eder_sre.v $(HANDOFF_DIR)/
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/eder_sre.spef: $(FLOW_DIR)/final/eder_sre.odb
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_STEP=spef HANDOFF_DB=$< HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) scripts/handoff.tcl 2>&1 | tee $(FLOW_DIR)/logs/handoff_spef.log

$(HANDOFF_DIR)/eder_sre_%.lib: $(HANDOFF_DIR)/eder_sre.spef
	HANDOFF_STEP=liberty HANDOFF_CORNER=$* HANDOFF_DB=$(FLOW_DIR)/final/eder_sre.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) scripts/handoff.tcl 2>&1 | tee $(FLOW_DIR)/logs/handoff_$*.log

# The Liberty step must stop on a SPEF with one net cut out
# (tests/probes/handoff_unannotated.sh).
.PHONY: probe-handoff
probe-handoff: $(HANDOFF_DIR)/eder_sre.spef
	FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(THREADS) bash tests/probes/handoff_unannotated.sh

# generated views kept in views/: the LEF abstract and the Liberty models at
# SS and FF of the final layout, copied from the flow's own. The sign-off
# holds each copy equal to the one that the flow builds ([[rebuilt]]).
.PHONY: views
views: $(FLOW_DIR)/final/eder_sre.lef $(HANDOFF_DIR)/eder_sre_slow.lib $(HANDOFF_DIR)/eder_sre_fast.lib
	mkdir -p views
	cp $^ views/

# checks of the views against the final layout: the Liberty models'
# setup, hold and clock to output against the database's own timing, and
# the abstract's outline and pins against the GDS. Both read the layout as
# it stands and rebuild nothing.
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_DIR ?= views
CHECK_FINAL_DIR ?= $(FLOW_DIR)/final
CHECK_HANDOFF_DIR ?= $(HANDOFF_DIR)
.PHONY: check-liberty check-lef probe-liberty probe-lef
check-liberty:
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0
	for corner in slow fast; do
	  CHECK_SIDE=layout CHECK_CORNER=$$corner CHECK_DB=$(CHECK_FINAL_DIR)/eder_sre.odb CHECK_SPEF=$(CHECK_HANDOFF_DIR)/eder_sre.spef \
	    CHECK_DIR=$(VIEWS_CHECK_DIR) $(OPENROAD) scripts/check_liberty.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/liberty_layout_$$corner.log || status=1
	  CHECK_SIDE=model CHECK_CORNER=$$corner CHECK_LIB=$(VIEWS_DIR)/eder_sre_$$corner.lib CHECK_DIR=$(VIEWS_CHECK_DIR) \
	    sta -no_init -exit scripts/check_liberty.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/liberty_model_$$corner.log || status=1
	done
	exit $$status

check-lef:
	mkdir -p $(VIEWS_CHECK_DIR)
	source $(FLOW_DIR)/final_settings.sh
	$${PYTHON_EXE:-python3} scripts/check_lef_gds.py $(VIEWS_DIR)/eder_sre.lef $(CHECK_FINAL_DIR)/eder_sre.gds $$KLAYOUT_TECH_FILE \
	  2>&1 | tee $(VIEWS_CHECK_DIR)/lef_gds.log

# Each check must fail on a broken copy of its view: a Liberty model with one
# clock-to-output table scaled by 2% (after make check-liberty, whose layout
# figures it reuses), and abstracts with one pin moved and with the outline
# made taller (tests/probes/).
probe-liberty:
	VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) bash tests/probes/liberty_scaled_arc.sh

probe-lef:
	FLOW_DIR=$(FLOW_DIR) FINAL_DIR=$(CHECK_FINAL_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_DIR=$(VIEWS_DIR) bash tests/probes/lef_moved_pin.sh

# whole sign-off: the flow from a clean checkout to the GDS and the LEF
# abstract, the sign-off command in both modes at every corner, then the
# project's own checks on the same layout. The checks run even after a
# failing sign-off run, and either failure fails the target. SIGNOFF_JOBS is
# the sign-off command's job count: unlike THREADS, it enters no stage's hash.
SIGNOFF_JOBS ?= $(THREADS)
.PHONY: signoff project-checks
# The Liberty models are built first, since the sign-off holds views/ equal
# to them, and the views' own checks run after the project checks.
signoff: $(FLOW_DIR)/final/eder_sre.gds $(FLOW_DIR)/final/eder_sre.lef $(HANDOFF_DIR)/eder_sre_slow.lib $(HANDOFF_DIR)/eder_sre_fast.lib
	status=0
	$(SIGNOFF) run $(CONFIG) --record -j $(SIGNOFF_JOBS) --out build/signoff/eder_sre || status=1
	$(MAKE) --no-print-directory project-checks || status=1
	$(MAKE) --no-print-directory check-liberty check-lef || status=1
	exit $$status

project-checks:
	FLOW_DIR=$(FLOW_DIR) SIGNOFF_DIR=build/signoff/eder_sre THREADS=$(THREADS) bash scripts/project_checks.sh

# what CI runs, the flow and the simulation side by side (make -j3 test)
# The flow is the longer, serial path, so make starts it first and the
# function checks take the other two slots: the mutants in one, the short
# checks in turn in the other. Their sign-off runs are niced, so that
# synthesis and placement keep their cores on a busy machine.
.PHONY: test-function test-flow ci-short-checks
test-function: SIGNOFF := nice -n 10 $(SIGNOFF)
test-function: mutants ci-short-checks
ci-short-checks: bench .WAIT lanes .WAIT coverage
test-flow: ci-place ci-early ci-gates ci-check probe-scan-chains
test: test-flow test-function

clean:
	rm -rf build/*
