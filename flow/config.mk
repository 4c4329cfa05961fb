# Layout settings of mcg for the flow, by stage

export DESIGN_NAME     = mcg
export DESIGN_NICKNAME = mcg
export PLATFORM        = asap7

export MCG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MCG_FLOW := $(MCG_ROOT)/flow

export SDC_FILE = $(MCG_ROOT)/constraints/mcg.sdc

# The SDC path again, under our own name, because the flow unsets SDC_FILE
# after synthesis and the clock tree stage reads the constraints once more.
export MCG_SDC_FILE = $(SDC_FILE)

# Libraries
# Synthesis maps to RVT and LVT. SLVT is loaded for timing repair, and RVT is
# named first, so taps, fill and clock buffers come from it.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MCG_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(MCG_MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MCG_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MCG_MACRO_LIBS)

# The same cells are barred as in synthesis. The platform sets this list
# with a plain assignment after this file is read, so ours must override it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

# Runs repeat exactly at a fixed thread count
export NUM_CORES ?= 8

export SKIP_REPORT_METRICS = 1

# Floorplan
# The die is twice as wide as it is tall. The core starts 1.08 um (20 sites,
# 4 rows) inside it and takes an even number of rows, so that its top edge
# is a VSS rail like the bottom one.
MCG_DIE_HEIGHT = 165
MCG_DIE_WIDTH := $(shell awk 'BEGIN { print 2 * $(MCG_DIE_HEIGHT) }')
MCG_CORE_TOP := $(shell awk 'BEGIN { rows = int(($(MCG_DIE_HEIGHT) - 2.16) / 0.27); \
                                     print 1.08 + 0.27 * (rows - rows % 2) }')
export DIE_AREA  = 0 0 $(MCG_DIE_WIDTH) $(MCG_DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell awk 'BEGIN { print $(MCG_DIE_WIDTH) - 1.08 }') $(MCG_CORE_TOP)

# Rows of the always-on band along the north edge of the core. The count
# is even, so the band starts on a VSS rail that both supplies share.
export MCG_BAND_ROWS = 38

# Pins are placed with the floorplan, so the flow's own pin placer and the
# placement without pins are skipped.
export FOOTPRINT_TCL       = $(MCG_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(MCG_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MCG_FLOW)/macros.tcl
export PDN_TCL             = $(MCG_FLOW)/pdn.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Routing layers: signals on M2 to M7, M8 and M9 for the grid only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Wire values of the estimates, from placement on. They replace the
# platform's, which read this design's global routes 10% too resistive and
# its placed nets 17% too light against sign-off's extraction.
export LAYER_PARASITICS_FILE = $(MCG_FLOW)/layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MCG_FLOW)/place_first.tcl
export PRE_DETAIL_PLACE_TCL          = $(MCG_FLOW)/fence.tcl

# Clock tree and repair
export HOLD_SLACK_MARGIN      = 10
export SKIP_CTS_REPAIR_TIMING = 1
