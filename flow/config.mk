export DESIGN_NAME = qujing
export DESIGN_NICKNAME = qujing
export PLATFORM = asap7

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_ROOT
export SDC_FILE = $(FLOW_ROOT)/constraints/func.sdc
# kept under a name of its own, since the flow unsets SDC_FILE after synthesis
export QUJING_SDC = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the platform bars scan flops and clock gates; DFFHQx4 has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# rev2 gives up the east 4% of the base die and keeps every other edge, so its
# pins and macros stay where the base has them. The core corner and height are
# multiples of 2.16 um, a whole number of both rows and M4 tracks, so macros
# flush with the north and south core edges have their pins on track.
export BASE_DIE_WIDTH = 276.48
export DIE_HEIGHT = 185.76
export CORE_MARGIN = 2.16
ifneq ($(filter rev2%,$(FLOW_VARIANT)),)
export DIE_WIDTH = $(shell awk 'BEGIN { printf "%.3f", $(BASE_DIE_WIDTH) * 0.96 }')
else
export DIE_WIDTH = $(BASE_DIE_WIDTH)
endif
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(shell awk 'BEGIN { m = $(CORE_MARGIN); printf "%.3f %.3f %.3f %.3f", m, m, $(DIE_WIDTH) - m, $(DIE_HEIGHT) - m }')
# macro rows, in um from the core's west edge: channels between the pin edges
# of a pair, the gap for the register port, and the west edge of the report buffers
export MACRO_CHANNEL = 12
export REGISTER_GAP = 24
export REPORT_BUFFER_X = 150
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_ROOT)/flow/taps.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/floorplan_done.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/global_placed.tcl
# spare cell groups, one a square of this side (doc/specification.rst, spare cells)
export SPARE_PITCH = 45
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/placed.tcl
# setup margin of the repair on the legal placement, that of the later stages
export PLACE_SETUP_MARGIN = 10

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
