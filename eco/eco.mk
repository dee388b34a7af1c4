# Functional ECO on release 1.1's final database, included by the top Makefile
#
# The empty-record ECO (release 1.2): the patches in eco/empty_orders/ are
# applied to a copy of the sources, the copy is synthesized, and the changed
# cones are put into the routed layout. Each stage reruns when the sha256 of
# its inputs changes, as in flow/flow.mk.

ECO := empty_orders
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/eder_sre_$(ECO).toml
ECO_SIGNOFF_DIR := build/signoff/$(ECO)
ECO_FINAL := $(ECO_DIR)/final
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_VIEWS := views/$(ECO)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(FLOW_RTL))

# The scratch routing session holds every wire within this distance of the
# changed nets' pins, in um.
ECO_WINDOW_UM = 12

# ECO stages run on eight threads whatever THREADS is.
ECO_STAGE_THREADS = 8
ECO_OPENROAD = FLOW_DIR=$(FLOW_DIR) openroad -no_init -exit -threads $(ECO_STAGE_THREADS)

.PHONY: eco-sources eco-cases eco-synth eco-edit eco-route eco-repair eco-final eco-handoff eco-views \
  eco-bench eco-wires eco-timing eco-signoff eco-project-checks eco-check-views

eco-sources: $(ECO_SRC)/applied.txt
eco-synth: $(ECO_DIR)/synth/eder_sre.v
eco-edit: $(ECO_DIR)/edit/placed.odb
eco-route: $(ECO_DIR)/route/routed.odb
eco-repair: $(ECO_DIR)/repair/repaired.odb
eco-final: $(ECO_FINAL)/eder_sre.odb $(ECO_FINAL)/eder_sre.gds $(ECO_FINAL)/eder_sre.lef

# patched sources
$(ECO_DIR)/src.sha: FORCE
	mkdir -p $(ECO_DIR)
	sha256sum eco/apply.sh eco/$(ECO)/*.patch design.json $$(find rtl tb model tests -type f | sort) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SRC)/applied.txt: $(ECO_DIR)/src.sha
	bash eco/apply.sh $(ECO_SRC) | tee $(ECO_DIR)/applied.txt
	mv $(ECO_DIR)/applied.txt $@

eco-cases: $(ECO_SRC)/applied.txt
	bash eco/check_cases.sh $(ECO_SRC)/tests/cases $(ECO_SRC)/rtl/nco_table.sv

# the sign-off's function checks on the patched sources
eco-bench: $(ECO_SRC)/applied.txt
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO)_bench

# synthesis of the patched RTL, with the release's settings
ECO_ORFS = $(subst WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs,WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs,$(subst VERILOG_FILES="$(FLOW_RTL)",VERILOG_FILES="$(ECO_RTL)",$(ORFS)))
ECO_ORFS_RESULTS = $(ECO_DIR)/orfs/results/asap7/eder_sre/base

$(ECO_DIR)/synth.sha: FORCE | $(ECO_SRC)/applied.txt
	sha256sum $(ECO_RTL) flow/config.mk > $@.new
	echo '$(ECO_ORFS)' | sha256sum >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/synth/eder_sre.v: $(ECO_DIR)/synth.sha
	rm -rf $(ECO_DIR)/orfs $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	$(ECO_ORFS) $(CURDIR)/$(ECO_ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

# netlist edit and placement of the new cells on release 1.1's final database
$(ECO_DIR)/edit.sha: FORCE | $(ECO_DIR)/synth/eder_sre.v $(FLOW_DIR)/final/eder_sre.odb
	sha256sum $(FLOW_DIR)/synth/eder_sre.v $(ECO_DIR)/synth/eder_sre.v $(FLOW_DIR)/final/eder_sre.odb $(FLOW_DIR)/final/eder_sre.def \
	  scripts/eco_cone.py scripts/eco_apply.py scripts/eco_def_routes.py > $@.new
	echo 'threads $(ECO_STAGE_THREADS)' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/edit/placed.odb: $(ECO_DIR)/edit.sha
	rm -rf $(ECO_DIR)/edit
	mkdir -p $(ECO_DIR)/edit
	python3 scripts/eco_cone.py $(FLOW_DIR)/synth/eder_sre.v $(ECO_DIR)/synth/eder_sre.v \
	  --module 'pairing$$eder_sre.u_pairing' --instance u_pairing --prefix eco_$(ECO)_ \
	  --liberty $$(sed -n 's/^set env(SLOW_LIB_FILES) {\(.*\)}$$/\1/p' $(FLOW_DIR)/settings.tcl) \
	  --plan $(ECO_DIR)/edit/plan.json 2>&1 | tee $(ECO_DIR)/edit/cone.log
	ECO_START=$(FLOW_DIR)/final/eder_sre.odb ECO_START_DEF=$(FLOW_DIR)/final/eder_sre.def ECO_PLAN=$(ECO_DIR)/edit/plan.json ECO_OUT_DIR=$(ECO_DIR)/edit \
	  $(ECO_OPENROAD) -python scripts/eco_apply.py 2>&1 | tee $(ECO_DIR)/edit/apply.log
	test -s $@

# detailed route of the changed nets only, and their wires put back
$(ECO_DIR)/route.sha: FORCE | $(ECO_DIR)/edit/placed.odb
	sha256sum $(ECO_DIR)/edit.sha scripts/eco_route.py scripts/eco_def_routes.py scripts/eco_splice.py flow/route_layers.tcl > $@.new
	echo 'threads $(ECO_STAGE_THREADS) window $(ECO_WINDOW_UM)' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/route/routed.odb: $(ECO_DIR)/route.sha
	rm -rf $(ECO_DIR)/route
	mkdir -p $(ECO_DIR)/route
	cp $(ECO_DIR)/edit/placed.def $(ECO_DIR)/edit/placed.odb $(ECO_DIR)/edit/nets.txt $(ECO_DIR)/route/
	ECO_OUT_DIR=$(ECO_DIR)/route ECO_WINDOW_UM=$(ECO_WINDOW_UM) \
	  $(ECO_OPENROAD) -python scripts/eco_route.py 2>&1 | tee $(ECO_DIR)/route/route.log
	ECO_OUT_DIR=$(ECO_DIR)/route $(ECO_OPENROAD) -python scripts/eco_splice.py 2>&1 | tee $(ECO_DIR)/route/splice.log
	rm $(ECO_DIR)/route/placed.def $(ECO_DIR)/route/placed.odb
	test -s $@

# Timing repair on the endpoints that the changed nets reach, by swaps of
# the new cells' threshold voltage only. The margins are counted in ps; the
# stage fails on a negative slack that the swaps leave.
ECO_REPAIR_SETUP_MARGIN = 5
ECO_REPAIR_HOLD_MARGIN = 5

$(ECO_DIR)/repair.sha: FORCE | $(ECO_DIR)/route/routed.odb
	sha256sum $(ECO_DIR)/route.sha scripts/eco_repair.tcl flow/eco.tcl flow/pre_droute.tcl constraints/func.sdc > $@.new
	echo 'threads $(ECO_STAGE_THREADS) setup $(ECO_REPAIR_SETUP_MARGIN) hold $(ECO_REPAIR_HOLD_MARGIN)' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/repair/repaired.odb: $(ECO_DIR)/repair.sha
	rm -rf $(ECO_DIR)/repair
	mkdir -p $(ECO_DIR)/repair
	REPAIR_IN=$(ECO_DIR)/route/routed.odb REPAIR_SWAPS=$(ECO_DIR)/repair/swaps.txt REPAIR_NETS=$(ECO_DIR)/edit/nets.txt \
	  REPAIR_REPORT=$(ECO_DIR)/repair/repair.txt REPAIR_CELLS='u_pairing/eco_$(ECO)_*' \
	  REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) \
	  $(ECO_OPENROAD) scripts/eco_repair.tcl 2>&1 | tee $(ECO_DIR)/repair/repair.log
	if [ -s $(ECO_DIR)/repair/swaps.txt ]; then
	  ECO_STEP=apply ECO_ROUND=0 ECO_IN=$(ECO_DIR)/route/routed.odb ECO_OUT=$@ ECO_REPAIR=0 \
	    ECO_SWAPS=$(ECO_DIR)/repair/swaps.txt ECO_REPORTS=$(ECO_DIR)/repair ECO_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) \
	    ECO_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) $(ECO_OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/repair/apply.log
	else
	  cp $(ECO_DIR)/route/routed.odb $@
	fi

# final views of the patched layout
$(ECO_FINAL)/eder_sre.odb: $(ECO_DIR)/repair/repaired.odb
	FLOW_DIR=$(FLOW_DIR) FINAL_IN=$< FINAL_DIR=$(ECO_FINAL) \
	  openroad -no_init -exit -threads $(ECO_STAGE_THREADS) flow/final.tcl 2>&1 | tee $(ECO_DIR)/final.log

$(ECO_FINAL)/eder_sre.gds: $(ECO_FINAL)/eder_sre.odb
	FLOW_DIR=$(FLOW_DIR) FINAL_DIR=$(ECO_FINAL) bash scripts/stream_gds.sh 2>&1 | tee $(ECO_DIR)/stream.log

$(ECO_FINAL)/eder_sre.lef: $(ECO_FINAL)/eder_sre.odb scripts/abstract.tcl scripts/lef_outline.py
	FLOW_DIR=$(FLOW_DIR) ABSTRACT_DB=$< ABSTRACT_LEF=$@ \
	  openroad -no_init -exit -threads $(ECO_STAGE_THREADS) scripts/abstract.tcl 2>&1 | tee $(ECO_DIR)/abstract.log

# hand-off views of the patched layout, kept apart from release 1.1's
eco-handoff: $(ECO_HANDOFF)/eder_sre_slow.lib $(ECO_HANDOFF)/eder_sre_fast.lib $(ECO_FINAL)/eder_sre.gds $(ECO_FINAL)/eder_sre.lef
	cp $(ECO_FINAL)/eder_sre.gds $(ECO_FINAL)/eder_sre.lef $(ECO_FINAL)/eder_sre.v $(ECO_HANDOFF)/
	cp constraints/func.sdc constraints/shift.sdc $(ECO_HANDOFF)/
	ls -l $(ECO_HANDOFF)

$(ECO_HANDOFF)/eder_sre.spef: $(ECO_FINAL)/eder_sre.odb
	mkdir -p $(ECO_HANDOFF)
	HANDOFF_STEP=spef HANDOFF_DB=$< HANDOFF_DIR=$(ECO_HANDOFF) \
	  $(OPENROAD) scripts/handoff.tcl 2>&1 | tee $(ECO_DIR)/handoff_spef.log

$(ECO_HANDOFF)/eder_sre_%.lib: $(ECO_HANDOFF)/eder_sre.spef
	HANDOFF_STEP=liberty HANDOFF_CORNER=$* HANDOFF_DB=$(ECO_FINAL)/eder_sre.odb HANDOFF_DIR=$(ECO_HANDOFF) \
	  $(OPENROAD) scripts/handoff.tcl 2>&1 | tee $(ECO_DIR)/handoff_$*.log

# generated views of the patched layout, held equal to their rebuild by the
# ECO's sign-off configuration
eco-views: $(ECO_FINAL)/eder_sre.lef $(ECO_HANDOFF)/eder_sre_slow.lib $(ECO_HANDOFF)/eder_sre_fast.lib
	mkdir -p $(ECO_VIEWS)
	cp $^ $(ECO_VIEWS)/

# Every net that the ECO did not route or remove keeps its pins and wires.
eco-wires: $(ECO_FINAL)/eder_sre.odb
	python3 scripts/eco_wires_check.py $(FLOW_DIR)/final/eder_sre.def $(ECO_FINAL)/eder_sre.def \
	  $(ECO_DIR)/edit/nets.txt $(ECO_DIR)/edit/removed_nets.txt 2>&1 | tee $(ECO_DIR)/wires_check.log

# setup and hold at the endpoints that the changed nets reach, on release
# 1.1's layout and on the patched one, in both modes
ECO_TIMING_DIR = $(ECO_DIR)/timing
ECO_TIMING_REPORTS = $(foreach side,before after,$(foreach mode,func shift,$(ECO_TIMING_DIR)/$(side)_$(mode).txt))
eco-timing: $(ECO_TIMING_REPORTS)
	python3 scripts/eco_timing_table.py $(ECO_TIMING_DIR) | tee $(ECO_TIMING_DIR)/table.txt

$(ECO_TIMING_DIR)/before_%.txt: $(FLOW_DIR)/final/eder_sre.odb $(ECO_DIR)/edit/nets.txt scripts/eco_timing.tcl
	mkdir -p $(ECO_TIMING_DIR)
	FLOW_DIR=$(FLOW_DIR) TIMING_DB=$< TIMING_SDC=constraints/$*.sdc TIMING_MODE=$* TIMING_NETS=$(ECO_DIR)/edit/nets.txt \
	  TIMING_OUT=$@ openroad -no_init -exit -threads 4 scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/before_$*.log 2>&1

$(ECO_TIMING_DIR)/after_%.txt: $(ECO_FINAL)/eder_sre.odb $(ECO_DIR)/edit/nets.txt scripts/eco_timing.tcl
	mkdir -p $(ECO_TIMING_DIR)
	FLOW_DIR=$(FLOW_DIR) TIMING_DB=$< TIMING_SDC=constraints/$*.sdc TIMING_MODE=$* TIMING_NETS=$(ECO_DIR)/edit/nets.txt \
	  TIMING_OUT=$@ openroad -no_init -exit -threads 4 scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/after_$*.log 2>&1

# whole sign-off of the patched layout, then the project's and the views'
# checks on it
eco-signoff: $(ECO_FINAL)/eder_sre.gds $(ECO_FINAL)/eder_sre.lef $(ECO_HANDOFF)/eder_sre_slow.lib $(ECO_HANDOFF)/eder_sre_fast.lib
	status=0
	$(MAKE) --no-print-directory eco-wires || status=1
	$(SIGNOFF) run $(ECO_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR) || status=1
	$(MAKE) --no-print-directory eco-project-checks || status=1
	$(MAKE) --no-print-directory eco-check-views || status=1
	exit $$status

eco-project-checks:
	FLOW_DIR=$(FLOW_DIR) FINAL_DIR=$(ECO_FINAL) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECKS_DIR=build/project_checks_$(ECO) \
	  DESIGN_JSON=eco/$(ECO)/design.json THREADS=$(THREADS) bash scripts/project_checks.sh

eco-check-views:
	$(MAKE) --no-print-directory check-liberty check-lef VIEWS_DIR=$(ECO_VIEWS) CHECK_FINAL_DIR=$(ECO_FINAL) \
	  CHECK_HANDOFF_DIR=$(ECO_HANDOFF) VIEWS_CHECK_DIR=build/views_check_$(ECO)

# The wire check must fail on a copy of the patched DEF with one unlisted
# net moved (tests/probes/eco_wires_moved.sh).
.PHONY: probe-eco-wires
probe-eco-wires: $(ECO_FINAL)/eder_sre.odb
	bash tests/probes/eco_wires_moved.sh $(FLOW_DIR)/final/eder_sre.def $(ECO_FINAL)/eder_sre.def \
	  $(ECO_DIR)/edit/nets.txt $(ECO_DIR)/edit/removed_nets.txt

# The repair step's count must see paths once its hold margin is raised to
# 100 ps (the endpoints' hold slack on release 1.1 lies below that).
.PHONY: probe-eco-repair
probe-eco-repair: $(ECO_DIR)/route/routed.odb
	mkdir -p $(ECO_DIR)/probe_repair
	REPAIR_IN=$(ECO_DIR)/route/routed.odb REPAIR_SWAPS=$(ECO_DIR)/probe_repair/swaps.txt REPAIR_NETS=$(ECO_DIR)/edit/nets.txt \
	  REPAIR_REPORT=$(ECO_DIR)/probe_repair/repair.txt REPAIR_CELLS='u_pairing/eco_$(ECO)_*' \
	  REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN=100 \
	  $(ECO_OPENROAD) scripts/eco_repair.tcl > $(ECO_DIR)/probe_repair/repair.log 2>&1 || true
	head -1 $(ECO_DIR)/probe_repair/repair.txt
	count=$$(sed -n '1s/^[0-9]* endpoints, \([0-9]*\) paths under the margins.*/\1/p' $(ECO_DIR)/probe_repair/repair.txt)
	if [ -z "$$count" ] || [ "$$count" -eq 0 ]; then
	  echo "probe-eco-repair: the repair step counted no path under a 100 ps hold margin"; exit 1
	fi
	echo "probe-eco-repair: the repair step counted $$count paths under a 100 ps hold margin, as it must"
