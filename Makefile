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
#
# Synthesis also bars the fractional-strength cells (xp33, xp5, xp67), as
# release 1.0 did. With them ABC's area script saved 15% of the cell area
# but sized the lanes' multiplier and update paths to the weakest cells,
# and every such run missed setup by 41 to 161 ps once placed. With the
# lanes alone mapped apart, the forward model's paths missed by 16 ps
# instead. The stages after synthesis may use them,
# except the xp33 cells that have a stronger twin of the same area.
WEAK_TWINS     = AOI21xp33_ASAP7* AOI22xp33_ASAP7* INVxp33_ASAP7* NAND2xp33_ASAP7* \
                 OAI21xp33_ASAP7* OAI22xp33_ASAP7*
DONT_USE       = *x1p*_ASAP7* $(WEAK_TWINS) ICG* SDFL* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
SYNTH_DONT_USE = $(DONT_USE) *xp*_ASAP7* SDF* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
	FLOORPLAN_DIR=$(FLOORPLAN_DIR) $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts grt route gds eco eco-run eco-route eco-keep eco-swap-finish eco2 eco-clock eco-clock-run eco-swap eco-swap-run eco3 eco-power eco-power-run eco-ports eco-ports-run eco-flops eco-flops-run ci-place check-floorplan check-placed loop-slack early clean-flow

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
	$(MAKE) --no-print-directory loop-slack-stage LOOP_RESULTS=$(RESULTS) WORK=$(WORK) NUM_CORES=$(NUM_CORES)

# Timing repair on the routed database, as a flow variant of its own. It
# starts from the final database and its extracted parasitics, and ends with
# the flow's own final report and GDS.
ECO_VARIANT ?= eco
ECO_RESULTS  = $(WORK)/results/asap7/tulameen_lss/$(ECO_VARIANT)

# The repair judges the wires of its own new buffers by estimate, and they
# come out faster once routed: paths repaired to +16 ps read +1 ps after
# routing. A second round on the routed ECO database, with extracted wires
# on every path it starts from, repairs what the first left under the
# hand-off's +6 ps with a few buffers beside their loads. On release-c's
# first round, 66 hold endpoints at FF were under +10 ps and 235 under +11,
# but 1,009 under +12 and 2,983 under +14: the second round's margin is 11,
# which leaves 5 ps for routing its own buffers. Setup is repaired to +5 ps,
# since a path repaired to 0 read -1.2 ps at SS once routed.
ECO_START       ?= $(RESULTS)
ECO_HOLD_MARGIN ?= 10
# A round starts only below this hold slack (or with a setup, slew or
# capacitance miss): 6 ps at hand-off and 2 ps for the extraction.
ECO_HOLD_TARGET  = 8
ECO_SETUP_MARGIN = 5
# Sign-off read one output at 23.34 to 23.58 fF against Liberty's 23.04 fF
# on release-d, where the ECO's repair left it; the repair keeps 5% inside.
ECO_CAP_MARGIN   = 5
ECO2_VARIANT     = eco2
ECO2_HOLD_MARGIN = 11

# Setup repair on the routed database keeps every buffer and clones no
# gate. Removing a buffer stopped the incremental global route with
# GRT-0703 (release-c), and a cloned gate's net, which has no global route,
# stopped the repair after it with RSZ-0074 (release-d's third round).

# Each ECO target runs only when its stamp no longer matches: a build that
# stops part way is resumed by the same make command, and a round whose
# starting database, scripts and settings are unchanged is not run again.
ECO_INPUTS  = $(addprefix $(ECO_START)/6_final.,odb sdc spef) flow/eco.tcl flow/eco_route.tcl flow/config.mk
ECO_VALUES  = DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES) \
              HOLD=$(ECO_HOLD_MARGIN) SETUP=$(ECO_SETUP_MARGIN) CAP=$(ECO_CAP_MARGIN) \
              TARGET=$(ECO_HOLD_TARGET)
ECO_OUTPUTS = $(addprefix $(ECO_RESULTS)/6_final.,odb sdc spef gds) $(ECO_RESULTS)/6_loop_slack.rpt
STAMP       = python3 scripts/stage_stamp.py

eco: $(ECO_START)/6_final.odb
	@if $(STAMP) check $(ECO_RESULTS)/stage.stamp --inputs $(ECO_INPUTS) --values $(ECO_VALUES) \
			--outputs $(ECO_OUTPUTS); then \
		echo "eco $(ECO_VARIANT): up to date"; \
	else \
		$(MAKE) --no-print-directory eco-run ECO_START=$(ECO_START) ECO_VARIANT=$(ECO_VARIANT) \
			ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) WORK=$(WORK) NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES) && \
		$(STAMP) write $(ECO_RESULTS)/stage.stamp --inputs $(ECO_INPUTS) --values $(ECO_VALUES) \
			--outputs $(ECO_OUTPUTS); \
	fi

eco-run:
	rm -f $(ECO_RESULTS)/stage.stamp $(ECO_RESULTS)/eco_unchanged
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) \
		HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) CAP_MARGIN=$(ECO_CAP_MARGIN) SKIP_BUFFER_REMOVAL=1 SKIP_GATE_CLONING=1 \
		LSS_ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SPEF=$(abspath $(ECO_START)/6_final.spef) \
		RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	@if [ -f $(ECO_RESULTS)/eco_unchanged ]; then \
		echo "eco $(ECO_VARIANT): nothing to repair, $(ECO_START)'s database kept"; \
		$(MAKE) --no-print-directory eco-keep KEEP_FROM=$(ECO_START) KEEP_TO=$(ECO_RESULTS); \
	else \
		$(MAKE) --no-print-directory eco-route ECO_VARIANT=$(ECO_VARIANT) WORK=$(WORK) \
			NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES); \
	fi

eco-route:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(ECO_VARIANT) \
		RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory loop-slack-stage LOOP_RESULTS=$(ECO_RESULTS) WORK=$(WORK) NUM_CORES=$(NUM_CORES)

# A round or swap stage that finds nothing to change keeps the database it
# started from: its final files and loop-slack report are copied.
eco-keep:
	for f in $(KEEP_FROM)/6_final.* $(KEEP_FROM)/6_loop_slack.rpt; do cp $$f $(KEEP_TO)/; done

eco2:
	$(MAKE) --no-print-directory eco ECO_START=$(ECO_RESULTS) ECO_VARIANT=$(ECO2_VARIANT) \
		ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) WORK=$(WORK) NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES)

# Clock nets whose routed wires still break the slew limit after the second
# round are split, each by one clock buffer among its far loads
# (flow/eco_clock.tcl), and the split nets are routed again. The stage
# repairs no timing; the swap stage and the third round come after it.
CLOCK_VARIANT = eco2c
ECO2_START    = $(WORK)/results/asap7/tulameen_lss/$(ECO2_VARIANT)
CLOCK_RESULTS = $(WORK)/results/asap7/tulameen_lss/$(CLOCK_VARIANT)

CLOCK_INPUTS  = $(addprefix $(ECO2_START)/6_final.,odb sdc spef) flow/eco_clock.tcl flow/eco_route.tcl flow/config.mk
CLOCK_VALUES  = DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES)
CLOCK_OUTPUTS = $(addprefix $(CLOCK_RESULTS)/6_final.,odb sdc spef gds) $(CLOCK_RESULTS)/6_loop_slack.rpt

eco-clock: $(ECO2_START)/6_final.odb
	@if $(STAMP) check $(CLOCK_RESULTS)/stage.stamp --inputs $(CLOCK_INPUTS) --values $(CLOCK_VALUES) \
			--outputs $(CLOCK_OUTPUTS); then \
		echo "eco-clock $(CLOCK_VARIANT): up to date"; \
	else \
		$(MAKE) --no-print-directory eco-clock-run WORK=$(WORK) NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES) && \
		$(STAMP) write $(CLOCK_RESULTS)/stage.stamp --inputs $(CLOCK_INPUTS) --values $(CLOCK_VALUES) \
			--outputs $(CLOCK_OUTPUTS); \
	fi

eco-clock-run:
	rm -f $(CLOCK_RESULTS)/stage.stamp $(CLOCK_RESULTS)/eco_unchanged
	mkdir -p $(CLOCK_RESULTS)
	cp $(ECO2_START)/6_final.odb $(CLOCK_RESULTS)/eco_start.odb
	cp $(ECO2_START)/6_final.sdc $(CLOCK_RESULTS)/eco_start.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(CLOCK_VARIANT) \
		ECO_SPEF=$(abspath $(ECO2_START)/6_final.spef) \
		RUN_SCRIPT=flow/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock run
	@if [ -f $(CLOCK_RESULTS)/eco_unchanged ]; then \
		echo "eco-clock $(CLOCK_VARIANT): no clock net to split, $(ECO2_START)'s database kept"; \
		$(MAKE) --no-print-directory eco-keep KEEP_FROM=$(ECO2_START) KEEP_TO=$(CLOCK_RESULTS); \
	else \
		$(MAKE) --no-print-directory eco-route ECO_VARIANT=$(CLOCK_VARIANT) WORK=$(WORK) \
			NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES); \
	fi

# The drivers of pins that the second round still leaves over a slew or
# capacitance limit take their SLVT twins, which have the same footprint, so
# the stage routes nothing. It ends with the final report, the GDS and the
# loop slack of its own database, which is the final one.
SWAP_FROM    ?= $(CLOCK_VARIANT)
SWAP_VARIANT ?= eco3
ECO2_RESULTS  = $(WORK)/results/asap7/tulameen_lss/$(SWAP_FROM)
SWAP_RESULTS  = $(WORK)/results/asap7/tulameen_lss/$(SWAP_VARIANT)

SWAP_INPUTS  = $(addprefix $(ECO2_RESULTS)/6_final.,odb sdc spef) flow/eco_swap.tcl flow/config.mk
SWAP_VALUES  = DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES)
SWAP_OUTPUTS = $(addprefix $(SWAP_RESULTS)/6_final.,odb sdc spef gds) $(SWAP_RESULTS)/6_loop_slack.rpt

eco-swap: $(ECO2_RESULTS)/6_final.odb
	@if $(STAMP) check $(SWAP_RESULTS)/stage.stamp --inputs $(SWAP_INPUTS) --values $(SWAP_VALUES) \
			--outputs $(SWAP_OUTPUTS); then \
		echo "eco-swap $(SWAP_VARIANT): up to date"; \
	else \
		$(MAKE) --no-print-directory eco-swap-run SWAP_FROM=$(SWAP_FROM) SWAP_VARIANT=$(SWAP_VARIANT) \
			WORK=$(WORK) NUM_CORES=$(NUM_CORES) && \
		$(STAMP) write $(SWAP_RESULTS)/stage.stamp --inputs $(SWAP_INPUTS) --values $(SWAP_VALUES) \
			--outputs $(SWAP_OUTPUTS); \
	fi

eco-swap-run:
	rm -f $(SWAP_RESULTS)/stage.stamp $(SWAP_RESULTS)/eco_unchanged
	mkdir -p $(SWAP_RESULTS)
	cp $(ECO2_RESULTS)/6_final.odb $(SWAP_RESULTS)/eco_start.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(SWAP_RESULTS)/eco_start.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(SWAP_VARIANT) \
		ECO_SPEF=$(abspath $(ECO2_RESULTS)/6_final.spef) \
		RUN_SCRIPT=flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap run
	@if [ -f $(SWAP_RESULTS)/eco_unchanged ]; then \
		echo "eco-swap $(SWAP_VARIANT): nothing to swap, $(ECO2_RESULTS)'s database kept"; \
		$(MAKE) --no-print-directory eco-keep KEEP_FROM=$(ECO2_RESULTS) KEEP_TO=$(SWAP_RESULTS); \
	else \
		$(MAKE) --no-print-directory eco-swap-finish SWAP_FROM=$(SWAP_FROM) SWAP_VARIANT=$(SWAP_VARIANT) \
			WORK=$(WORK) NUM_CORES=$(NUM_CORES); \
	fi

eco-swap-finish:
	test -s $(SWAP_RESULTS)/6_1_fill.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(SWAP_VARIANT) do-6_report do-gds
	cp $(SWAP_RESULTS)/6_1_fill.sdc $(SWAP_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory loop-slack-stage LOOP_RESULTS=$(SWAP_RESULTS) WORK=$(WORK) NUM_CORES=$(NUM_CORES)

# A third round on the swap stage's database, with the SDC read after the
# SPEF and the capacitance margin, then the swap stage again on its result
# (release-d: nine port paths and one output capacitance that the first two
# rounds read wrongly).
ECO3_VARIANT = eco4
FINAL_SWAP_VARIANT = eco5
FINAL_ECO_VARIANT = eco8

eco3:
	$(MAKE) --no-print-directory eco ECO_START=$(SWAP_RESULTS) ECO_VARIANT=$(ECO3_VARIANT) \
		ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) WORK=$(WORK) NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES)
	$(MAKE) --no-print-directory eco-swap SWAP_FROM=$(ECO3_VARIANT) SWAP_VARIANT=$(FINAL_SWAP_VARIANT) \
		WORK=$(WORK) NUM_CORES=$(NUM_CORES)

# The power stage gives SLVT cells with setup slack to spare their LVT
# twins (flow/eco_power.tcl). Like the swap stage it routes nothing.
POWER_FROM    = $(FINAL_SWAP_VARIANT)
POWER_VARIANT = eco6
POWER_START   = $(WORK)/results/asap7/tulameen_lss/$(POWER_FROM)
POWER_RESULTS = $(WORK)/results/asap7/tulameen_lss/$(POWER_VARIANT)
POWER_SLACK   = 40

POWER_INPUTS  = $(addprefix $(POWER_START)/6_final.,odb sdc spef) flow/eco_power.tcl flow/config.mk
POWER_VALUES  = DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) SLACK=$(POWER_SLACK)
POWER_OUTPUTS = $(addprefix $(POWER_RESULTS)/6_final.,odb sdc spef gds) $(POWER_RESULTS)/6_loop_slack.rpt

eco-power: $(POWER_START)/6_final.odb
	@if $(STAMP) check $(POWER_RESULTS)/stage.stamp --inputs $(POWER_INPUTS) --values $(POWER_VALUES) \
			--outputs $(POWER_OUTPUTS); then \
		echo "eco-power $(POWER_VARIANT): up to date"; \
	else \
		$(MAKE) --no-print-directory eco-power-run WORK=$(WORK) NUM_CORES=$(NUM_CORES) && \
		$(STAMP) write $(POWER_RESULTS)/stage.stamp --inputs $(POWER_INPUTS) --values $(POWER_VALUES) \
			--outputs $(POWER_OUTPUTS); \
	fi

eco-power-run:
	rm -f $(POWER_RESULTS)/stage.stamp
	mkdir -p $(POWER_RESULTS)
	cp $(POWER_START)/6_final.odb $(POWER_RESULTS)/eco_start.odb
	cp $(POWER_START)/6_final.sdc $(POWER_RESULTS)/eco_start.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(POWER_VARIANT) \
		ECO_SPEF=$(abspath $(POWER_START)/6_final.spef) LSS_POWER_SLACK_PS=$(POWER_SLACK) \
		RUN_SCRIPT=flow/eco_power.tcl RUN_LOG_NAME_STEM=6_0_eco_power run
	$(MAKE) --no-print-directory eco-swap-finish SWAP_VARIANT=$(POWER_VARIANT) WORK=$(WORK) NUM_CORES=$(NUM_CORES)

# Output ports whose drivers lie far from their pins get a buffer at the pin
# (flow/eco_ports.tcl), so that the long wire to the pin lies inside the
# block and its models.
PORTS_VARIANT = eco7
PORTS_RESULTS = $(WORK)/results/asap7/tulameen_lss/$(PORTS_VARIANT)
PORT_WIRE_UM  = 40

PORTS_INPUTS  = $(addprefix $(POWER_RESULTS)/6_final.,odb sdc) flow/eco_ports.tcl flow/eco_route.tcl flow/config.mk
PORTS_VALUES  = DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES) REACH=$(PORT_WIRE_UM)
PORTS_OUTPUTS = $(addprefix $(PORTS_RESULTS)/6_final.,odb sdc spef gds) $(PORTS_RESULTS)/6_loop_slack.rpt

eco-ports: $(POWER_RESULTS)/6_final.odb
	@if $(STAMP) check $(PORTS_RESULTS)/stage.stamp --inputs $(PORTS_INPUTS) --values $(PORTS_VALUES) \
			--outputs $(PORTS_OUTPUTS); then \
		echo "eco-ports $(PORTS_VARIANT): up to date"; \
	else \
		$(MAKE) --no-print-directory eco-ports-run WORK=$(WORK) NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES) && \
		$(STAMP) write $(PORTS_RESULTS)/stage.stamp --inputs $(PORTS_INPUTS) --values $(PORTS_VALUES) \
			--outputs $(PORTS_OUTPUTS); \
	fi

eco-ports-run:
	rm -f $(PORTS_RESULTS)/stage.stamp
	mkdir -p $(PORTS_RESULTS)
	cp $(POWER_RESULTS)/6_final.odb $(PORTS_RESULTS)/eco_start.odb
	cp $(POWER_RESULTS)/6_final.sdc $(PORTS_RESULTS)/eco_start.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=$(PORTS_VARIANT) \
		LSS_PORT_WIRE_UM=$(PORT_WIRE_UM) RUN_SCRIPT=flow/eco_ports.tcl RUN_LOG_NAME_STEM=6_0_eco_ports run
	$(MAKE) --no-print-directory eco-route ECO_VARIANT=$(PORTS_VARIANT) WORK=$(WORK) \
		NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES)

# LVT scan flip-flops with setup slack to spare take their RVT twins
# (flow/eco_flops.tcl). Like the power stage it routes nothing, and its
# database is the final one.
FLOPS_VARIANT = eco8
FLOPS_RESULTS = $(WORK)/results/asap7/tulameen_lss/$(FLOPS_VARIANT)
FLOPS_SLACK   = 40
FLOPS_TOLERANCE = 0.5

FLOPS_INPUTS  = $(addprefix $(PORTS_RESULTS)/6_final.,odb sdc spef) flow/eco_flops.tcl flow/config.mk
FLOPS_VALUES  = DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) SLACK=$(FLOPS_SLACK) TOLERANCE=$(FLOPS_TOLERANCE)
FLOPS_OUTPUTS = $(addprefix $(FLOPS_RESULTS)/6_final.,odb sdc spef gds) $(FLOPS_RESULTS)/6_loop_slack.rpt

eco-flops: $(PORTS_RESULTS)/6_final.odb
	@if $(STAMP) check $(FLOPS_RESULTS)/stage.stamp --inputs $(FLOPS_INPUTS) --values $(FLOPS_VALUES) \
			--outputs $(FLOPS_OUTPUTS); then \
		echo "eco-flops $(FLOPS_VARIANT): up to date"; \
	else \
		$(MAKE) --no-print-directory eco-flops-run WORK=$(WORK) NUM_CORES=$(NUM_CORES) && \
		$(STAMP) write $(FLOPS_RESULTS)/stage.stamp --inputs $(FLOPS_INPUTS) --values $(FLOPS_VALUES) \
			--outputs $(FLOPS_OUTPUTS); \
	fi

eco-flops-run:
	rm -f $(FLOPS_RESULTS)/stage.stamp
	mkdir -p $(FLOPS_RESULTS)
	cp $(PORTS_RESULTS)/6_final.odb $(FLOPS_RESULTS)/eco_start.odb
	cp $(PORTS_RESULTS)/6_final.sdc $(FLOPS_RESULTS)/eco_start.sdc
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=$(FLOPS_VARIANT) \
		ECO_SPEF=$(abspath $(PORTS_RESULTS)/6_final.spef) LSS_FLOP_SLACK_PS=$(FLOPS_SLACK) \
		LSS_FLOP_TOLERANCE_PS=$(FLOPS_TOLERANCE) \
		RUN_SCRIPT=flow/eco_flops.tcl RUN_LOG_NAME_STEM=6_0_eco_flops run
	$(MAKE) --no-print-directory eco-swap-finish SWAP_VARIANT=$(FLOPS_VARIANT) WORK=$(WORK) NUM_CORES=$(NUM_CORES)

# Loop slack of every lane at SS and FF on a routed database, as a stage of
# the flow: the report lies beside the database, and a lane that misses
# stops the build.
loop-slack-stage:
	python3 scripts/loop_slack.py --odb $(LOOP_RESULTS)/6_final.odb --tree --threads $(NUM_CORES) \
		--spef slow=$(LOOP_RESULTS)/6_final.spef --spef fast=$(LOOP_RESULTS)/6_final.spef \
		--report $(LOOP_RESULTS)/6_loop_slack.rpt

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

# Unit checks of the units rewritten for release 1.1: the divider's unit
# test, and the proofs of the divider, integrator and forward model against
# release 1.0, each with its damaged copies (about 30 minutes).
.PHONY: unit-checks

unit-checks: divider-test divider-test-fault integrator-equiv integrator-equiv-fault \
             divider-equiv divider-equiv-fault forward-equiv forward-equiv-fault

ci: test-model unit-checks mutants ci-place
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

PICTURE_ODB ?= $(FINAL)/6_final.odb

picture:
	$(OPENROAD) -python scripts/layout_picture.py --odb $(PICTURE_ODB) --png $(PICTURE)

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# The full flow to GDS, the ECO stage when ECO=1, the sign-off command on
# the final database, and the project's own checks, which the command does
# not make. The views and the own checks come first, since the command's
# faults and rebuilt views read them, and the views check last, since it
# reads the command's parasitics. Every check runs even when one before it
# fails.
.PHONY: signoff signoff-run own-checks

# make signoff judges the database of the flip-flop stage, which comes after
# the third ECO round, its swap stage, the power stage and the port-buffer
# stage. ECO=0 judges the routed database of the flow itself.
ECO           ?= 1
FINAL_VARIANT  = $(if $(filter 1,$(ECO)),$(FINAL_ECO_VARIANT),base)
FINAL          = $(WORK)/results/asap7/tulameen_lss/$(FINAL_VARIANT)
SIGNOFF_OUT   ?= build/signoff/full

signoff: gds
	$(if $(filter 1,$(ECO)),$(MAKE) --no-print-directory eco eco2 eco-clock eco-swap eco3 eco-power eco-ports eco-flops WORK=$(WORK) NUM_CORES=$(NUM_CORES) ROUTE_CORES=$(ROUTE_CORES))
	$(MAKE) --no-print-directory views WORK=$(WORK) ECO=$(ECO)
	@status=0; \
	$(MAKE) --no-print-directory own-checks WORK=$(WORK) ECO=$(ECO) || status=1; \
	$(MAKE) --no-print-directory signoff-run WORK=$(WORK) ECO=$(ECO) || status=1; \
	$(MAKE) --no-print-directory views-check views-check-fault WORK=$(WORK) ECO=$(ECO) || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/tulameen_lss.toml -D work=$(WORK) -D variant=$(FINAL_VARIANT) \
		-j $(NUM_CORES) --out $(SIGNOFF_OUT)

own-checks:
	@status=0; \
	for check in "check-floorplan CHECK_ARGS=--routed PLACED=$(FINAL)/6_final.odb" \
	             "clock-report CLOCK_ODB=$(FINAL)/6_final.odb CLOCK_SPEF=$(FINAL)/6_final.spef" \
	             "vt-share VT_ODB=$(FINAL)/6_final.odb" \
	             "scan-flush SCAN_ODB=$(FINAL)/6_final.odb" \
	             "xcheck" \
	             "power-ir"; do \
		echo "== own check: $$check"; \
		$(MAKE) --no-print-directory $$check WORK=$(WORK) ECO=$(ECO) || { echo "== FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

