FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_DIR)/../..)

export DESIGN_NAME = ipp_port
export DESIGN_NICKNAME = ipp_port
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/ipp_port/synth/ipp_port.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ipp_port.sdc
export PROJECT_SDC = $(SDC_FILE)
# The layout times the functional clocks with scan_en free, so that shift paths get hold
# repair as well.
export SDC_MODE = layout

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
MACRO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS = fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro).lib)

# The macros have a typical view only, so the same file serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets DONT_USE_CELLS after this file is read, so it is overridden.
# SDFH stays usable for the scan swap and the resizer. The weak xp cells stay barred
# family by family, which leaves the HB delay cells to hold repair.
XP_FAMILIES = A2O1A1 AOI HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach family,$(XP_FAMILIES),$(family)*xp*_ASAP7*) \
  DFFHQx4* SDFL* ICG* DFFL*

# FLOORPLAN
# The height fits four banks and a 14 um row strip above them. The width gives
# 52% utilization with the macros counted.
export DIE_AREA = 0 0 220.698 206.28
export CORE_AREA = 1.08 1.08 219.618 205.2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(FLOW_DIR)/blockages.tcl

# M6 BANDS
# Each 12 um band of M6 gives its lower 8 um to the partition and its upper 4 um to the top.
export M6_BAND_PITCH = 12
export M6_BAND_OWN = 8

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# PINS
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# PLACEMENT AND SCAN
export PLACE_DENSITY = 0.62
export SCAN_FIRST_CHAIN = 0
export SCAN_SYNC_FIRST_STAGE = *.meta*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
# scan_en gets a planned tree before repair buffers the rest.
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# HOLD
# Hold inside the cluster reads a few ps worse than in the partition alone.
export HOLD_SLACK_MARGIN = 6

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/edge_blockages.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# GDS
# The fake SRAMs have no layout and stay black boxes in the GDS.
export GDS_ALLOW_EMPTY = fake.*
