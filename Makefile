# ============================================================================
# Makefile
# Tulameen-LSS build entry points
# ============================================================================

WORK      ?= build/flow
NUM_CORES ?= 8

RESULTS  = $(WORK)/results/asap7/tulameen_lss/base
REPORTS  = $(WORK)/reports/asap7/tulameen_lss/base
LOGS     = $(WORK)/logs/asap7/tulameen_lss/base
FLOORPLAN_DIR = $(WORK)/floorplan

# ----------------------------------------------------------------------------
# Cell choice by stage
# ----------------------------------------------------------------------------

# The platform's own list is replaced on the command line. DFFHQx4 has no scan
# twin, and RVT cells other than the RTL's clock gates are barred. Synthesis
# maps to LVT only, so SLVT enters through timing repair alone.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
SYNTH_DONT_USE = $(DONT_USE) SDF* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts grt route gds eco ci-place check-floorplan check-placed loop-slack early clean-flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	@grep -E "Number of cells|Chip area" $(REPORTS)/synth_stat.txt | tail -2

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(FLOORPLAN_DIR)/floorplan.mk: $(RESULTS)/1_synth.odb flow/floorplan.py
	mkdir -p $(FLOORPLAN_DIR)
	openroad -no_init -no_splash -exit -python flow/floorplan.py \
		--odb $(RESULTS)/1_synth.odb --out $(FLOORPLAN_DIR) \
		2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

floorplan: synth $(FLOORPLAN_DIR)/floorplan.mk
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" place

# Clock tree, global route, detailed route and the GDS, one ORFS stage each
cts: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" cts

grt: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(RESULTS)/5_1_grt.odb

# Detailed routing may take more threads than the stages before it. A run
# repeats exactly only at the same counts.
ROUTE_CORES ?= $(NUM_CORES)

route: grt
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(ROUTE_CORES) route

gds: route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" finish

# Timing repair on the routed database, as a flow variant of its own. It
# starts from the final database and its extracted parasitics, and ends with
# the flow's own final report and GDS.
ECO_VARIANT ?= eco
ECO_RESULTS  = $(WORK)/results/asap7/tulameen_lss/$(ECO_VARIANT)

eco: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) \
		ECO_SPEF=$(abspath $(RESULTS)/6_final.spef) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) \
		RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# CI stops after global placement, with the chains stitched, and holds the
# result to the constraints and the floorplan.
ci-place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" 3_3_place_gp
	$(MAKE) --no-print-directory check-placed check-floorplan PLACED=$(RESULTS)/3_3_place_gp.odb

include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Checks on a placed database
# ----------------------------------------------------------------------------

PLACED ?= $(RESULTS)/3_place.odb

check-placed:
	CHECK_ODB=$(PLACED) CHECK_SDC=constraints/func.sdc $(OPENROAD) scripts/check_placed.tcl

check-floorplan:
	$(OPENROAD) -python scripts/check_floorplan.py --odb $(PLACED) --config flow/config.mk $(CHECK_ARGS)

loop-slack:
	python3 scripts/loop_slack.py --odb $(PLACED) --sdc constraints/func.sdc --threads $(NUM_CORES)

early:
	signoff run signoff/tulameen_lss.toml --early $(PLACED)

clean-flow:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Model, vectors and bench
# ----------------------------------------------------------------------------

.PHONY: vectors test-model bench mutants ci

vectors:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q tests/test_model.py

# The sign-off command runs the bench on the RTL, and its mutants.
bench:
	signoff run signoff/tulameen_lss.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/tulameen_lss.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test-model mutants ci-place
	signoff run signoff/tulameen_lss.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/early

# ----------------------------------------------------------------------------
# Placed timing, after a repair pass on a copy
# ----------------------------------------------------------------------------

.PHONY: placed-timing picture

placed-timing:
	PLACED_ODB=$(PLACED) PLACED_OUT=$(REPORTS)/placed_repaired \
		$(OPENROAD) -log $(REPORTS)/placed_timing.log scripts/placed_timing.tcl
	python3 scripts/loop_slack.py --odb $(REPORTS)/placed_repaired.odb --threads $(NUM_CORES)

# The README's picture of the final database, a generated file that is committed
PICTURE ?= doc/figures/routed.png

picture:
	$(OPENROAD) -python scripts/layout_picture.py --odb $(PLACED) --png $(PICTURE)

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# The full flow to GDS, the ECO stage when ECO=1, the sign-off command on
# the final database, and the project's own checks, which the command does
# not make. Every own check runs even when one before it fails.
.PHONY: signoff signoff-run own-checks

# make signoff judges the database of the ECO stage. ECO=0 judges the
# routed database of the flow itself.
ECO           ?= 1
FINAL_VARIANT  = $(if $(filter 1,$(ECO)),$(ECO_VARIANT),base)
FINAL          = $(WORK)/results/asap7/tulameen_lss/$(FINAL_VARIANT)
SIGNOFF_OUT   ?= build/signoff/full

signoff: gds
	$(if $(filter 1,$(ECO)),$(MAKE) --no-print-directory eco WORK=$(WORK) NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES))
	$(MAKE) --no-print-directory signoff-run own-checks WORK=$(WORK) ECO=$(ECO)

signoff-run:
	signoff run signoff/tulameen_lss.toml -D work=$(WORK) -D variant=$(FINAL_VARIANT) \
		-j $(NUM_CORES) --out $(SIGNOFF_OUT)

own-checks:
	@status=0; \
	for check in "check-floorplan CHECK_ARGS=--routed PLACED=$(FINAL)/6_final.odb" \
	             "loop-slack-routed" \
	             "clock-report CLOCK_ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL)/6_final.spef" \
	             "vt-share VT_ODB=$(FINAL)/6_final.odb" \
	             "scan-flush SCAN_ODB=$(FINAL)/6_final.odb" \
	             "xcheck" \
	             "power-ir" \
	             "views VIEWS_ODB=$(FINAL)/6_final.odb VIEWS_GDS=$(FINAL)/6_final.gds" \
	             "views-check"; do \
		echo "== own check: $$check"; \
		$(MAKE) --no-print-directory $$check WORK=$(WORK) ECO=$(ECO) || { echo "== FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

loop-slack-routed:
	python3 scripts/loop_slack.py --odb $(FINAL)/6_final.odb --tree --threads $(NUM_CORES) \
		--spef slow=$(FINAL)/6_final.spef --spef fast=$(FINAL)/6_final.spef
