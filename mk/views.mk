# ============================================================================
# views.mk
# Hand-off views from the final database
# ============================================================================

# The final database is the ECO stage's unless ECO=0. ECO and SIGNOFF_OUT are
# set further down the Makefile, so the variant is chosen here without them.
VIEWS_VARIANT  ?= $(if $(filter 0,$(ECO)),base,$(FINAL_ECO_VARIANT))
VIEWS_RESULTS   = $(WORK)/results/asap7/tulameen_lss/$(VIEWS_VARIANT)
VIEWS_DIR      ?= build/views
VIEWS_ODB      ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS      ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_SDC_DIR  ?= constraints
VIEWS_WORK      = $(VIEWS_DIR)/work

# Views for hand-off always come from extraction. The value placement
# estimates the parasitics of a placed database instead, only to try the
# scripts before the block is routed.
VIEWS_PARASITICS ?= extract

VIEWS_THREADS  ?= 2
VIEWS_OPENROAD  = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_TIMEOUT   = timeout 1800

VIEWS_CORNERS = ss ff
VIEWS = $(addprefix $(VIEWS_DIR)/tulameen_lss,.gds .lef .v _func.sdc _shift.sdc \
            $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef _$(corner).lib))

.PHONY: views views-check views-check-fault release-views

views: $(VIEWS_DIR)/README.txt

$(VIEWS_WORK):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------

# The LVT, SLVT and RVT cells in every group of the kit, then the SRAMs
VIEWS_NLDM   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_GROUPS = AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123
VIEWS_RAMS   = fakeram7_128x64 fakeram_256x64 fakeram_256x128

views_liberty = $(foreach vt,LVT SLVT RVT,$(foreach group,$(VIEWS_GROUPS), \
                    $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_$(subst _,_$(vt)_$(1)_nldm_,$(group)).lib*))) \
                $(foreach ram,$(VIEWS_RAMS),$(VIEWS_NLDM)/$(ram).lib)

VIEWS_LIBERTY_ss = $(call views_liberty,SS)
VIEWS_LIBERTY_ff = $(call views_liberty,FF)

# ----------------------------------------------------------------------------
# Layout, abstract and netlist
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/tulameen_lss.gds: $(VIEWS_GDS) | $(VIEWS_WORK)
	cp $< $@.part
	mv $@.part $@

$(VIEWS_DIR)/tulameen_lss.lef: $(VIEWS_ODB) scripts/views_lef.tcl | $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@.part \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/lef.log scripts/views_lef.tcl
	mv $@.part $@

$(VIEWS_DIR)/tulameen_lss.v: $(VIEWS_ODB) scripts/views_netlist.tcl | $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@.part \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/netlist.log scripts/views_netlist.tcl
	mv $@.part $@

# ----------------------------------------------------------------------------
# Parasitics and timing models
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one RC corner, which sign-off uses at SS,
# TT and FF alike. One extraction is written under both corner names, so that
# each model and each chip corner reads the file of its own corner.
$(VIEWS_WORK)/extracted.spef: $(VIEWS_ODB) scripts/views_spef.tcl | $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_LIBERTY="$(VIEWS_LIBERTY_ss)" \
		VIEWS_OUT=$@.part $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/spef.log scripts/views_spef.tcl
	mv $@.part $@
	echo $(VIEWS_PARASITICS) > $(VIEWS_WORK)/parasitics.txt

$(VIEWS_DIR)/tulameen_lss_%.spef: $(VIEWS_WORK)/extracted.spef
	cp $< $@.part
	mv $@.part $@

# write_timing_model counts the SDC's set_driving_cell into every arc, so the
# models are written from a copy of the functional SDC without it.
$(VIEWS_WORK)/model.sdc: $(VIEWS_SDC_DIR)/func.sdc | $(VIEWS_WORK)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS_DIR)/tulameen_lss_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/tulameen_lss_%.spef $(VIEWS_WORK)/model.sdc \
                                  scripts/views_lib.tcl scripts/views_lib_order.py
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/tulameen_lss_$*.spef VIEWS_SDC=$(VIEWS_WORK)/model.sdc \
		VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEWS_OUT=$@.part \
		$(VIEWS_OPENROAD) -log $(VIEWS_WORK)/lib_$*.log scripts/views_lib.tcl
	python3 scripts/views_lib_order.py $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Constraints and description
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/tulameen_lss_%.sdc: $(VIEWS_SDC_DIR)/%.sdc | $(VIEWS_WORK)
	cp $< $@

$(VIEWS_DIR)/README.txt: $(VIEWS) scripts/views_readme.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) \
		VIEWS_COMMIT="$$(git describe --always --dirty)" \
		$(VIEWS_OPENROAD) scripts/views_readme.tcl

# ----------------------------------------------------------------------------
# Release copies
# ----------------------------------------------------------------------------

# The release folder is committed, so it takes the text views that chip
# integration reads. The netlist, GDS and SPEF are never committed, and the
# release record lists them by size and SHA-256 instead.
RELEASE_DIR     ?= release
RELEASE_FILES    = tulameen_lss.lef tulameen_lss_ss.lib tulameen_lss_ff.lib \
                   tulameen_lss_func.sdc tulameen_lss_shift.sdc
RELEASE_LISTED   = tulameen_lss.gds tulameen_lss.v tulameen_lss_ss.spef tulameen_lss_ff.spef
RELEASE_CHECKSUMS = $(VIEWS_DIR)/release_checksums.txt

release-views: views
	mkdir -p $(RELEASE_DIR)
	for file in $(RELEASE_FILES); do cp $(VIEWS_DIR)/$$file $(RELEASE_DIR)/$$file || exit 1; done
	cd $(VIEWS_DIR) && for file in $(RELEASE_LISTED); do \
		test -s $$file || { echo "release-views: $$file is missing or empty"; exit 1; }; \
		printf '%s  %12d  %s\n' "$$(sha256sum $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" $$file; \
	done > $(abspath $(RELEASE_CHECKSUMS)).part
	mv $(RELEASE_CHECKSUMS).part $(RELEASE_CHECKSUMS)
	cat $(RELEASE_CHECKSUMS)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Port timing of each model is compared with a timing session on the same
# database, the sign-off's own SPEF of that corner and the functional SDC.
# Setup and hold come from the same paths on both sides, so only the
# rounding of the Liberty values is allowed for. A clock-to-output table
# holds the wire from the last cell to the port at the block's own load, so
# it reads up to 4.4 ps early on long scan_out nets (1.5 ps on the others).
VIEWS_SIGNOFF          ?= $(SIGNOFF_OUT)
VIEWS_TOLERANCE        ?= 0.5
VIEWS_OUTPUT_TOLERANCE ?= 5.0
VIEWS_COMPARE           = --signoff $(VIEWS_SIGNOFF) --tolerance $(VIEWS_TOLERANCE) \
                          --output-tolerance $(VIEWS_OUTPUT_TOLERANCE) \
                          $(foreach corner,$(VIEWS_CORNERS),--reference $(corner)=$(VIEWS_WORK)/ports_$(corner).tsv)

views-check:
	@for view in $(VIEWS) $(VIEWS_DIR)/README.txt; do \
		test -s $$view || { echo "views-check: $$view is missing or empty"; exit 1; }; \
	done
	VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_TIMEOUT) sta -no_init -no_splash -exit scripts/views_check_lib.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) \
		$(VIEWS_TIMEOUT) $(VIEWS_OPENROAD) scripts/views_check_lef.tcl
	rm -f $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ports_$(corner).tsv)
	$(MAKE) --no-print-directory $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ports_$(corner).tsv)
	python3 scripts/views_check_ports.py --views $(VIEWS_DIR) $(VIEWS_COMPARE)

# Port timing of the block itself at one corner, from the sign-off's SPEF.
# views-check removes the result first, so that a later sign-off run is read.
$(VIEWS_WORK)/ports_%.tsv: $(VIEWS_ODB) $(VIEWS_WORK)/model.sdc scripts/views_ports.tcl
	test -s $(VIEWS_SIGNOFF)/parasitics/$(shell echo $* | tr a-z A-Z).spef
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_CORNER=$* \
		VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(shell echo $* | tr a-z A-Z).spef \
		VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEWS_OUT=$@.part \
		$(VIEWS_TIMEOUT) $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/ports_$*.log scripts/views_ports.tcl
	mv $@.part $@

# The port comparison run on a copy of the views whose SS model has one setup
# arc moved by 20 ps. It passes only when the comparison rejects that arc.
views-check-fault: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ports_$(corner).tsv)
	python3 scripts/views_fault.py --views $(VIEWS_DIR) --out $(VIEWS_WORK)/fault -- $(VIEWS_COMPARE)
