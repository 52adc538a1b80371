# ============================================================================
# config.mk
# ORFS design settings for tulameen_lss
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = tulameen_lss
export DESIGN_NICKNAME = tulameen_lss

FLOW_DIR   = flow
RAM_NAMES  = fakeram7_128x64 fakeram_256x64 fakeram_256x128
RVT_TAG    = ASAP7_75t_R

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT is the base flavour and SLVT is left to timing repair. The RTL's clock
# gates are RVT cells, and the SDC drives the ports from an RVT buffer, so the
# RVT sequential and buffer views are read too. DONT_USE_CELLS bars every
# other RVT cell.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

RVT_SS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
RVT_FF = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
         $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
RAM_LIBS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

export ADDITIONAL_LEFS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef) \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(RAM_LIBS) $(RVT_SS)
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RVT_SS) $(RAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RVT_FF) $(RAM_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HIERARCHICAL    = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# ABC's speed script sees slack in its wire-free model and maps the
# Kogge-Stone adders back to ripple chains, which lost 830 ps once placed.
# The area script maps for delay throughout, for about 25% more cells.
export ABC_AREA = 1
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# flow/floorplan.py sizes the core from the synthesised netlist and writes the
# area, pin and macro scripts named here.
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk

export FOOTPRINT_TCL       = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOORPLAN_DIR)/regions.tcl

export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/release_regions.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/connect_supplies.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The ECO stage repairs hold to a wider margin of its own (Makefile). A
# margin of 20 ps here left the mesh banks' write data 68 ps short of hold,
# since their setup paths leave no room for that much delay before routing.
# Slews are repaired 10% inside the SDC's limit, because placement's wire
# estimate read a 60-load net 30 ps faster than its routed wires.
export HOLD_SLACK_MARGIN  = 10
export SLEW_MARGIN        = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The port budgets follow the built tree, so the flow's own repair after the
# tree is replaced by post_cts.tcl, which reads the SDC again first.
export SKIP_CTS_REPAIR_TIMING = 1
export LSS_FUNC_SDC           = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# The flow clears CTS_BUF_LIST after its clock tree stage, and
# flow/post_grt.tcl adds leaf buffers of the same cell.
export LSS_CLOCK_BUFFER       = $(CTS_BUF_LIST)

# ----------------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/pre_final_report.tcl
export SKIP_REPORT_METRICS   = 1

# The RTL's clock gates are RVT cells, and the filler placer wants a filler
# of each implant that a row holds, so the RVT fillers and decaps are added.
export FILL_CELLS = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                      $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
