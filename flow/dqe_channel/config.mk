# ==============================================================================
# config.mk : channel partition layout settings
# ==============================================================================

export DESIGN_NAME     = dqe_channel
export DESIGN_NICKNAME = dqe_channel
export PLATFORM        = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ROOT_DIR := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Sources and corner
# ------------------------------------------------------------------------------

# The flow starts from the synthesized netlist, which flow/flow.mk puts in
# place; the sources are named for the record.
export VERILOG_FILES = $(filter-out %/dqe_sram_256x64.sv, \
                           $(sort $(wildcard $(ROOT_DIR)/rtl/common/*.sv $(ROOT_DIR)/rtl/channel/*.sv)))
export SDC_FILE      = $(ROOT_DIR)/constraints/dqe_channel.func.sdc

# Timing and repair at the slow corner, SS 0.63 V 100 C
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export NUM_CORES   ?= 4

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PLACE_SITE             = asap7sc7p5t
export CORE_START_UTILIZATION = 58
export CORE_EDGE_MARGIN       = 1.08
export CORE_DIE_WIDTH         = 120

# The height is held at the RTL freeze's 300 rows (83.160 um), so that the
# top keeps its height, and the width follows from the area.
export CORE_FROZEN_ROWS       = 300

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/pre_floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/scripts/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl
export POST_TAPCELL_TCL   = $(FLOW_DIR)/scripts/lane_capture.tcl
export PDN_TCL            = $(FLOW_DIR)/scripts/power_grid.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/scripts/check_grid.tcl

# Pins on the top and bottom edges
export PIN_LAYER_VERTICAL = M5
export LANE_PIN_PITCH     = 0.5

# Core-side output registers, held in a band under the top edge
# req_ready leaves through its reset gate, so its register is named.
export PORT_REGISTER_OUTPUTS = ret0_* ret1_* stat_*
export PORT_GATED_REGISTERS  = u_reset_ctrl.ready?_*
export PORT_REGISTER_BAND    = 6.0

# Capture register of each lane, by instance name, and its clock
export LANE_CAPTURE_CELLS  = u_capture0.capture_* u_capture1.capture_*
export LANE_CAPTURE_CLOCKS = rd_clk0 rd_clk1
export LANE_CAPTURE_ROWS   = 3

# M1 and M2 rails, M5 straps that are also the supply pins
export PDN_RAIL_LAYERS = M1 M2
export PDN_STRAPS      = M5 0.12 0.072 5.4 0.3
export PDN_CONNECTS    = M1 M2 M2 M5
export PDN_PIN_LAYERS  = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/lane_capture.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/check_placed.tcl

# Scan: one chain a clock domain, two for core_clk
export SCAN_ENABLE        = scan_en
export SCAN_IN            = scan_in
export SCAN_OUT           = scan_out
export SCAN_CHAIN_CLOCKS  = core_clk core_clk phy_clk rd_clk0 rd_clk1
export SCAN_ENABLE_FANOUT = 64

# ------------------------------------------------------------------------------
# Corners after placement
# ------------------------------------------------------------------------------

# flow/flow.mk sets CORNERS = slow fast for the clock tree and later stages,
# so that hold is repaired at FF while placement stays at SS alone.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/clock_trees.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

# Each lane's capture rows hang on a spine buffer and one driver a row
export LANE_SPINE_CELL = BUFx12f_ASAP7_75t_R
export LANE_ROW_CELL   = BUFx6f_ASAP7_75t_R

# Port budgets count from the built tree, so repair waits for POST_CTS_TCL,
# which reads the constraints again. The flow has unset SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export CHANNEL_SDC_FILE       = $(ROOT_DIR)/constraints/dqe_channel.func.sdc

# Flat timing read the partition's hold no worse than the partition alone,
# and the routed wires took 4.5 ps from the placed estimate, so repair keeps
# hold 5 ps clear. The specification's clock section gives the figures.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/pre_global_route.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.15
export SKIP_REPORT_METRICS    = 1
