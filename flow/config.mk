# ==================================================================
# config.mk    Flow settings of the vcq block
# ==================================================================

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = vcq
export DESIGN_NICKNAME = vcq

# The packages go first so that every unit sees their types.
export VERILOG_FILES = $(PROJECT)/rtl/vcq_pkg.sv $(PROJECT)/rtl/vcq_revision_pkg.sv \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/*.sv)))
export SDC_FILE      = $(FLOW_SDC)

# SDC_FILE is unset by the clock tree stage, which reads the SDC again.
export FLOW_SDC_PATH = $(FLOW_SDC)

export FLOW_TCL = $(PROJECT)/flow/tcl

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

MACRO_NAMES = fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The register files ship no GDS.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------

# LVT first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner. The macros have typical views only,
# so the same view stands in both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# Per-queue tables stay in flops and must not be refused as memories.
export SYNTH_MEMORY_MAX_BITS = 65536

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline is derived from the scan-swapped cell area in outline.tcl.
export CORE_ASPECT_WIDTH  = 1.6
export CORE_UTIL_TARGET   = 0.52
export CORE_MARGIN_UM     = 2.16

export PRE_FLOORPLAN_TCL   = $(FLOW_TCL)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_TCL)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TCL)/floorplan.tcl
export PDN_TCL             = $(FLOW_TCL)/pdn.tcl

# Keep-out around every macro, in um: the pin side, the back and the
# ends. The back halo is zero because pairs abut.
export MACRO_HALO_PIN  = 1.08
export MACRO_HALO_END  = 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Signals on M2 to M7, supply on M8 and M9.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export IO_PLACER_H = M4
export IO_PLACER_V = M5

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY = 0.56

export PRE_IO_PLACEMENT_TCL          = $(FLOW_TCL)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TCL)/stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_TCL)/spares.tcl
export POST_RESIZE_TCL               = $(FLOW_TCL)/supply.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_TCL)/place_repair.tcl

# Spare cells and the revision's spare ties are placed at the end of
# global placement in the layouts named spare* (flow/tcl/spares.tcl).
export SPARE_CELLS = $(if $(filter spare%,$(FLOW_VARIANT)),1,0)

# Margins are in ps, the unit of the ASAP7 Liberty.
export TNS_END_PERCENT    = 100
export SETUP_SLACK_MARGIN = 0

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Timing repair after the tree runs in clock_repair.tcl, once the SDC
# has been read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_TCL)/clock.tcl
export POST_CTS_TCL           = $(FLOW_TCL)/clock_repair.tcl

# One buffer size for the whole tree. The tree is SLVT, since an LVT
# tree put the latest flops 8 ps over the 350 ps insertion limit at SS.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# Hold is repaired from here on at both corners. The margin, in ps,
# covers the step from estimated to extracted wires, which cost up to
# 7.5 ps at the fast corner (run r15), and leaves the 5 ps that flat
# timing of the chip takes. The macros' own Liberty already asks 50 ps
# of hold at each of their inputs.
export HOLD_SLACK_MARGIN = 15

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_TCL)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/route_report.tcl

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# The router runs until no marker is left. Its threads are set in the
# Makefile.
export DETAILED_ROUTE_END_ITERATION = 64

# ------------------------------------------------------------------
# Final
# ------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_TCL)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_TCL)/final_report.tcl

# The platform has no metal fill rules and its DRC deck no density rule,
# so no metal fill is drawn. Filler cells close the rows in the route
# stage.
export USE_FILL = 0

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

# The round estimates the nets of the cells that it changes from
# placement, and routes them and the nets of its new clock buffers
# again. In r22 the router ended 63 ps of setup and 16 ps of hold below
# the round's estimate (+5.5 ps to -57.7 ps, +7.0 ps to -9.0 ps), so
# setup is repaired with 15 ps in hand and hold with 12 ps, above the
# 5 ps that the chip's flat timing takes.
export ECO_SETUP_SLACK_MARGIN = 15
export ECO_HOLD_SLACK_MARGIN  = 12

# ------------------------------------------------------------------
# Vt swap
# ------------------------------------------------------------------

# Cells on the paths that still miss after the ECO round take another
# Vt of the same cell, on the routed database (flow/tcl/vt_swap.tcl).
# Setup keeps 3 ps at SS (SRAM paths count from the specification's
# 60 ps, which the flow's constraints give as a path delay), and hold
# the specification's 5 ps margin at SS, TT and FF. SLVT stays
# at most 30% of the logic cells, under the specification's 35%. The
# typical corner's libraries are the platform's TT views with the same
# macro views.
export VT_SETUP_TARGET = 3
export VT_HOLD_TARGET  = 5
export VT_SLVT_LIMIT   = 0.30
export VT_PASSES       = 30
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# ------------------------------------------------------------------
# Hold fix
# ------------------------------------------------------------------

# Register endpoints that the Vt swap leaves below the hold target get
# RVT buffers in front of the pin on its routed database
# (flow/tcl/hold_fix.tcl), where setup at SS keeps the reserve. The
# target stands 3 ps above the specification's 5 ps, since the new
# nets are timed without wires until the final extraction.
export HOLD_FIX_TARGET        = 8
export HOLD_FIX_SETUP_RESERVE = 100
export HOLD_FIX_CELL          = BUFx2_ASAP7_75t_R
# Before that, a flop clocked later than 343 ps moves to the nearest
# sibling leaf of its gate whose flops are clocked 10 ps earlier, so
# that insertion (350 ps) and skew (80 ps, macro clock pins included)
# keep some margin at SS.
export CLOCK_FIX_TARGET       = 343
export CLOCK_FIX_GAIN         = 10
# A leaf whose flops lie in two groups more than 40 um apart gets a
# second buffer for the far group, since its long wire slows the slew.
export CLOCK_SPLIT_GAP        = 40
# The router found no access point on the scan-enable pin of
# u_cmdbuf.head[336] beside a new cell (DRT-1231) until the pin's net,
# which the fix does not touch, was routed again too.
export HOLD_STRIP            ?= net15105
# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The pin stage (flow/tcl/pin_fix.tcl) puts every signal pin back at its
# position in a release's LEF abstract and routes the moved pins' nets
# again. It has no setting of its own beyond the route's above.
