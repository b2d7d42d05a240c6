# ==============================================================================
# config.mk : top-level layout settings
# ==============================================================================

export DESIGN_NAME     = yarrow_dqe
export DESIGN_NICKNAME = yarrow_dqe
export PLATFORM        = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR     := $(abspath $(TOP_FLOW_DIR)/..)
ROOT_DIR     := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export SDC_FILE = $(ROOT_DIR)/constraints/yarrow_dqe.func.sdc

# Timing and repair at the slow corner, SS 0.63 V 100 C
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export NUM_CORES   ?= 4

# ------------------------------------------------------------------------------
# Macros: the hardened partition and the SRAM
# ------------------------------------------------------------------------------

export PARTITION_LEF      ?= $(ROOT_DIR)/build/dqe_channel/abstract/dqe_channel.lef
export PARTITION_LIB      ?= $(ROOT_DIR)/build/dqe_channel/abstract/dqe_channel_slow.lib
export PARTITION_FAST_LIB ?= $(ROOT_DIR)/build/dqe_channel/abstract/dqe_channel_fast.lib
export PARTITION_GDS      ?= $(ROOT_DIR)/build/dqe_channel/results/6_final.gds
export SRAM_LEF           := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export SRAM_LIB           := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(wildcard $(PARTITION_LIB))

# The platform has no layout of the SRAM, so its cells stay empty in the GDS.
# So does the partition's until its routed GDS exists.
export ADDITIONAL_GDS  = $(wildcard $(PARTITION_GDS))
export GDS_ALLOW_EMPTY = fakeram_256x64$(if $(wildcard $(PARTITION_GDS)),,|dqe_channel)

# ------------------------------------------------------------------------------
# Corners: setup at SS, hold at SS and FF
# ------------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(wildcard $(PARTITION_LIB))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(wildcard $(PARTITION_FAST_LIB))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The L outline follows from the partition's and the SRAM's sizes.
OUTLINE = PARTITION_LEF=$(PARTITION_LEF) SRAM_LEF=$(SRAM_LEF) tclsh $(TOP_FLOW_DIR)/outline.tcl

export DIE_AREA  := $(shell $(OUTLINE) die)
export CORE_AREA := $(shell $(OUTLINE) core)
export PLACE_SITE = asap7sc7p5t

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PRE_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS     = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/check_grid.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# The write arbiter and its grant registers, in a region over the middle of
# the partition row. At 55% of its rows the region was the tightest spot of
# the global route, 115% of what detailed routing can fill.
export ARBITER_REGION_DENSITY = 0.40

# The credit port registers, in a region under the crd_ pins
export PORT_REGION_PREFIXES   = crd
export PORT_REGION_DENSITY    = 0.50

# Scan: four core_clk chains of the top's own flops. The partitions bring
# their own chains.
export SCAN_ENABLE        = scan_en
export SCAN_IN            = scan_in
export SCAN_OUT           = scan_out
export SCAN_CHAIN_CLOCKS  = core_clk core_clk core_clk core_clk
export SCAN_SYNC_FIRST    = *sync*.stage1*
export SCAN_ENABLE_FANOUT = 24

# Inputs without a delay: none, the resets start on their clocks too
export ASYNC_INPUTS =

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The trunk is built by hand and the tree builder grows the leaf trees below
# its taps. Timing is repaired after the taps are balanced and the port
# budgets are set again from the built tree. The request stage gives the
# arbiter's paths a cycle of their own, so the partitions get no lead and the
# grant registers no delay, and every group is balanced to one aim.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_PARTITION_LEAD   = 0
export CLOCK_GRANT_DELAY      = 0
export CLOCK_SDC_FILE         = $(ROOT_DIR)/constraints/yarrow_dqe.func.sdc

# Routing took 50 to 70 ps from the arbiter's paths in the first routed run,
# and 20 ps of margin left them 43 ps short at sign-off. Flat timing read the
# top's hold as its own sign-off did, so hold keeps 5 ps for the routed wires.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 5

# The ECO stage times the extracted wires, within a few ps of the sign-off,
# so it repairs to smaller margins. At the top the placement margin of 40 ps
# had it rebuild 481 paths for a miss of 5 ps, and the router did not
# converge on them in the bend.
export ECO_SETUP_SLACK_MARGIN = 10
export ECO_HOLD_SLACK_MARGIN  = 5

# Slew and capacitance keep 10% of their limits in hand. On the long status
# nets from the partitions to the register block the sign-off read up to 8%
# more slew than the stage's own extraction (324.4 against 300.9 ps).
export ECO_LIMIT_MARGIN       = 10

# The regions steer placement alone and are dropped in the ECO.
export ECO_DROP_REGIONS = arbiter crd_port

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Routed long nets came out up to 22% slower at their far end than the
# global route's estimate that repair went by (390 against 320 ps on one
# net of 93 um), and an ECO round in the crowded bend did not route clean.
# Repair keeps a fifth of each slew limit in hand.
export SLEW_MARGIN = 20

# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1

# Settings of the layout tool itself, kept with its other files
export PRE_GLOBAL_ROUTE_TCL = $(ROOT_DIR)/tools/hooks/top_pre_global_route.tcl
