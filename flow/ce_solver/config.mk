# ce_solver on ASAP7, driven by mk/flow.mk from the repository root

export DESIGN_NAME     = ce_solver
export DESIGN_NICKNAME = ce_solver
export PLATFORM        = asap7
BLOCK_DIR := flow/ce_solver

# Sources
LANES ?= 2
export VERILOG_FILES      ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_TOP_PARAMS  = LANES $(LANES)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/func.sdc
export CE_SDC              = $(abspath constraints/func.sdc)

# Macros (typical views only, which the SDC derates by 10%)
MACROS     = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export ADDER_MAP_FILE         = $(PLATFORM_DIR)/yoSys/cells_adders_L.v
export SYNTH_ARGS             = -noabc
export ABC_AREA              ?= 1
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth.tcl
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan: an L of OUTLINE_WIDTH x OUTLINE_HEIGHT um without its north-east quarter
export OUTLINE_WIDTH      ?= 273.24
export OUTLINE_HEIGHT     ?= 182.52
export CORE_INSET          = 1.08
export DIE_AREA            = $(shell tclsh flow/lib/outline.tcl die $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT))
export CORE_AREA           = $(shell tclsh flow/lib/outline.tcl core $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT) $(CORE_INSET))
export TARGET_UTILIZATION  = 52
export MACRO_HALO          = 3.0
export MACRO_CHANNEL       = 14.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PIN_TABLE           = doc/pins.rst
export PRE_FLOORPLAN_TCL   = $(BLOCK_DIR)/keep.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS  = 1

# Power grid: VDD and VSS bumps alternate on a BUMP_PITCH checkerboard whose
# first site is at BUMP_X0, BUMP_Y0 (die coordinates, um). The array is
# centred on the outline, six columns by four rows, and the modem top places
# the block on its bump grid at this offset.
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL       = $(BLOCK_DIR)/route_pins.tcl
export BUMP_PITCH         = 50.0
export BUMP_X0            = 11.62
export BUMP_Y0            = 16.26
export BUMP_PAD           = 16.0
# M8 and M9 straps alternate VDD and VSS every BUMP_PITCH / 16, so width and
# spacing add up to 3.125. The layers take 2.0 um, but 1.6 um is the width
# that has passed the sign-off DRC, and it stays below the deck's two-cut rule
# for wires from 1.805 um.
export MESH_STRAP_WIDTH   = 1.6
export MESH_STRAP_SPACING = 1.525

# Placement
export PLACE_DENSITY         ?= 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL  = $(BLOCK_DIR)/place_repair.tcl
export TNS_END_PERCENT        = 100
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 15
# Spare clusters on a square grid: no point of open rows is more than
# SPARE_PITCH / sqrt(2) from a cluster (14 um at 20 um)
export SPARE_PITCH            = 20

# Clock tree
# BUFx12f on M4 to M7: about 300 ps of insertion, where the stock BUFx24
# tree on the platform's wire estimate gave 590 ps (r08). Leaves drive at
# most 20 sinks within 40 um.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 40
export CTS_BUF_DISTANCE       = 60
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/route_pins.tcl

# Routing
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_repair.tcl
