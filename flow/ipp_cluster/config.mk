FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_DIR)/../..)

export DESIGN_NAME = ipp_cluster
export DESIGN_NICKNAME = ipp_cluster
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/ipp_cluster/synth/ipp_cluster.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ipp_cluster.sdc
# The layout times the functional clocks with scan_en free, so that shift paths get hold
# repair as well.
export SDC_MODE = layout

# LIBRARIES
# The partition comes as its own abstract, with one timing view for each corner.
export ASAP7_USE_VT = RVT LVT SLVT
PARTITION_DIR ?= $(PROJECT_DIR)/build/ipp_port/abstract
export ADDITIONAL_LEFS = $(PARTITION_DIR)/ipp_port.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_DIR)/ipp_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_DIR)/ipp_port_fast.lib
# The weak xp cells stay barred family by family, which leaves the HB delay cells to hold
# repair at the input pins.
XP_FAMILIES = A2O1A1 AOI HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach family,$(XP_FAMILIES),$(family)*xp*_ASAP7*) \
  DFFHQx4* SDFL* ICG* DFFL*

# FLOORPLAN
# The strips hold their stations at about 45% in the east half of each column, plus the
# partition halo. The west strip and the 6 um east strip set the width.
export NORTH_STRIP = 10.41
export SOUTH_STRIP = 14.04
export DIE_AREA = 0 0 965 451.17
export CORE_AREA = 1.08 1.08 963.92 450.09
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/ipp_port/scan_swap.tcl

# PARTITIONS AND STATIONS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/partitions.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PARTITION_CHANNEL = 12
export POST_TAPCELL_TCL = $(FLOW_DIR)/stations.tcl
export STATION_BAND = 4.0

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/ipp_port/pdn_check.tcl

# PINS
export IO_PLACER_H = M6
export IO_PLACER_V = M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export SCAN_FIRST_CHAIN = 72
export SCAN_SYNC_FIRST_STAGE = *.meta*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/ipp_port/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/ipp_port/place_checks.tcl
export PROJECT_SDC = $(SDC_FILE)
# The resets and scan_en get their own planned trees before repair buffers the rest.
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# HOLD
# Hold at the input pins read up to 10 ps worse at sign-off than in the flow's last report.
export HOLD_SLACK_MARGIN = 12
# The top's reset synchronizers missed shift-mode removal by up to 13 ps at FF behind one
# delay cell, so they get two.
export RESET_REMOVAL_CELLS = 2

# PARASITICS
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# GDS
# The partition's own GDS is merged in. The fake SRAMs inside it have no layout.
PORT_LAYOUT ?= $(PROJECT_DIR)/build/ipp_port/pnr/results/asap7/ipp_port/base
export ADDITIONAL_GDS = $(PORT_LAYOUT)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
