# Physical flow through global route, included by the top Makefile
#
# A stage reruns when the sha256 of its inputs changes: each stage has a .sha
# file that is rewritten only when the hashes differ, and the stage's database
# depends on it. File dates play no part.

THREADS ?= 8
FLOW_DIR ?= build/flow
FLOW_RTL ?= rtl/eder_sre_pkg.sv $(filter-out rtl/eder_sre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The platform sets DONT_USE_CELLS itself, so the scan rule (no DFFHQx4, which
# has no scan twin) only holds when given on make's command line. ABC takes
# only the clk period from the SDC, so other SDC edits do not rerun synthesis.
CLOCK_PERIOD = $(shell sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' constraints/func.sdc)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs \
  VERILOG_FILES="$(FLOW_RTL)" \
  ABC_CLOCK_PERIOD_IN_PS=$(CLOCK_PERIOD) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys)
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/eder_sre/base
ORFS_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
  TAP_CELL_NAME MAKE_TRACKS SET_RC_TCL PLACE_SITE DONT_USE_CELLS

OPENROAD = FLOW_DIR=$(FLOW_DIR) openroad -no_init -exit -threads $(THREADS)

# The clock tree and routing stages run on six threads whatever THREADS is, so
# their results and hashes do not follow the machine.
STAGE_THREADS = 6
OPENROAD_STAGE = FLOW_DIR=$(FLOW_DIR) openroad -no_init -exit -threads $(STAGE_THREADS)

SIGNOFF ?= signoff

.PHONY: synth floorplan pdn place cts groute droute eco final gds abstract early check-floorplan flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/synth/eder_sre.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/placed.odb
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
droute: $(FLOW_DIR)/routed.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final/eder_sre.odb
gds: $(FLOW_DIR)/final/eder_sre.gds
abstract: $(FLOW_DIR)/final/eder_sre.lef

# input hashes
$(FLOW_DIR)/synth.sha: FORCE
	mkdir -p $(@D)
	sha256sum $(FLOW_RTL) flow/config.mk > $@.new
	echo '$(ORFS)' | sha256sum >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/floorplan.sha: FORCE | $(FLOW_DIR)/synth/eder_sre.v
	sha256sum $(FLOW_DIR)/synth.sha flow/floorplan.tcl flow/scan.tcl > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/pdn.sha: FORCE | $(FLOW_DIR)/floorplan.odb
	sha256sum $(FLOW_DIR)/floorplan.sha flow/pdn.tcl > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/place.sha: FORCE | $(FLOW_DIR)/pdn.odb
	sha256sum $(FLOW_DIR)/pdn.sha flow/place.tcl flow/placement_gates.tcl flow/scan.tcl flow/test_controls.tcl flow/route_layers.tcl constraints/func.sdc > $@.new
	echo 'threads $(THREADS)' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/cts.sha: FORCE | $(FLOW_DIR)/placed.odb
	sha256sum $(FLOW_DIR)/place.sha flow/cts.tcl constraints/func.sdc > $@.new
	echo 'threads $(STAGE_THREADS)' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/groute.sha: FORCE | $(FLOW_DIR)/cts.odb
	sha256sum $(FLOW_DIR)/cts.sha flow/route.tcl flow/route_layers.tcl > $@.new
	echo 'threads $(STAGE_THREADS)' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Detailed routing runs on ten threads, whatever THREADS is, for the same
# reason as the tree stages. The router's memory follows the routed design,
# not its workers: layout C peaked at 45.8 GB on twelve threads and layout D
# at 45.1 GB on ten (the machine has 48), where it converged in seven
# iterations and 2 hours. Nothing else heavy should run beside it.
DROUTE_THREADS = 10

$(FLOW_DIR)/droute.sha: FORCE | $(FLOW_DIR)/groute.odb $(FLOW_DIR)/final_settings.tcl
	sha256sum $(FLOW_DIR)/groute.sha flow/droute.tcl flow/pre_droute.tcl flow/clock_leaf.tcl flow/hold_margins.txt flow/route_layers.tcl $(FLOW_DIR)/final_settings.tcl constraints/func.sdc > $@.new
	echo 'threads $(DROUTE_THREADS)' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The post-route ECO stage runs on eight threads whatever THREADS is. Its
# margins are derived in flow/eco.tcl.
ECO_THREADS = 8
ECO_HOLD_MARGIN = 5
ECO_SETUP_MARGIN = 5
ECO_ROUNDS = 0

$(FLOW_DIR)/eco.sha: FORCE | $(FLOW_DIR)/routed.odb
	sha256sum $(FLOW_DIR)/droute.sha flow/eco.sh flow/eco.tcl flow/clock_leaf.tcl flow/pre_droute.tcl flow/route_layers.tcl constraints/func.sdc > $@.new
	echo 'threads $(ECO_THREADS) hold $(ECO_HOLD_MARGIN) setup $(ECO_SETUP_MARGIN) rounds $(ECO_ROUNDS)' >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/final.sha: FORCE | $(FLOW_DIR)/eco.odb
	sha256sum $(FLOW_DIR)/eco.sha flow/final.tcl scripts/stream_gds.sh > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# synthesis
$(FLOW_DIR)/synth/eder_sre.v: $(FLOW_DIR)/synth.sha
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) $(addprefix print-,$(ORFS_SETTINGS)) \
	  | sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set env(\1) {\2}/p' > $(FLOW_DIR)/settings.tcl
	cp $(FLOW_DIR)/orfs/reports/asap7/eder_sre/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(OPENROAD) flow/unit_cells.tcl 2>&1 | tee $(FLOW_DIR)/logs/unit_cells.log

# floorplan, grid and placement
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/floorplan.log

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/pdn.log

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/place.log

# clock tree and global route
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha
	$(OPENROAD_STAGE) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/cts.log

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.sha
	$(OPENROAD_STAGE) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/route.log

# settings of the stages after global route (fillers, GDS), from the platform
FINAL_SETTINGS = FILL_CELLS GDS_FILES GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS RCX_RULES
$(FLOW_DIR)/final_settings.tcl: $(FLOW_DIR)/synth.sha flow/flow.mk
	$(ORFS) $(addprefix print-,$(FINAL_SETTINGS)) > $(FLOW_DIR)/final_settings.txt
	sed -n 's/^\([A-Z_]*\): *\(.*\)$$/export \1="\2"/p' $(FLOW_DIR)/final_settings.txt > $(FLOW_DIR)/final_settings.sh
	sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set env(\1) {\2}/p' $(FLOW_DIR)/final_settings.txt > $@
	test $$(wc -l < $@) -eq $(words $(FINAL_SETTINGS))

# detailed route and final views
$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/droute.sha
	FLOW_DIR=$(FLOW_DIR) DROUTE_IN=$(FLOW_DIR)/groute.odb DROUTE_OUT=$@ DROUTE_REPORTS=$(FLOW_DIR)/reports \
	  openroad -no_init -exit -threads $(DROUTE_THREADS) flow/droute.tcl 2>&1 | tee $(FLOW_DIR)/logs/droute.log

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sha
	FLOW_DIR=$(FLOW_DIR) ECO_IN=$(FLOW_DIR)/routed.odb ECO_OUT=$@ ECO_REPORTS=$(FLOW_DIR)/reports/eco \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_THREADS=$(ECO_THREADS) bash flow/eco.sh 2>&1 | tee $(FLOW_DIR)/logs/eco.log

$(FLOW_DIR)/final/eder_sre.odb: $(FLOW_DIR)/final.sha
	FLOW_DIR=$(FLOW_DIR) FINAL_IN=$(FLOW_DIR)/eco.odb FINAL_DIR=$(FLOW_DIR)/final \
	  openroad -no_init -exit -threads $(THREADS) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/logs/final.log

$(FLOW_DIR)/final/eder_sre.gds: $(FLOW_DIR)/final/eder_sre.odb
	FLOW_DIR=$(FLOW_DIR) FINAL_DIR=$(FLOW_DIR)/final bash scripts/stream_gds.sh 2>&1 | tee $(FLOW_DIR)/logs/stream.log

# LEF abstract of the L
$(FLOW_DIR)/abstract.sha: FORCE | $(FLOW_DIR)/final/eder_sre.odb
	sha256sum $(FLOW_DIR)/final.sha scripts/abstract.tcl scripts/lef_outline.py > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/final/eder_sre.lef: $(FLOW_DIR)/abstract.sha
	ABSTRACT_DB=$(FLOW_DIR)/final/eder_sre.odb ABSTRACT_LEF=$@ \
	  $(OPENROAD) scripts/abstract.tcl 2>&1 | tee $(FLOW_DIR)/logs/abstract.log

# checks on the placed design
early: $(FLOW_DIR)/placed.odb
	$(SIGNOFF) run signoff/eder_sre.toml --early $(FLOW_DIR)/placed.odb

check-floorplan: $(FLOW_DIR)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

flow-clean:
	rm -rf $(FLOW_DIR)
