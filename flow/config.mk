# ----------------------------------------------------------------------------
# config.mk  OpenROAD-flow-scripts settings for nsp
# ----------------------------------------------------------------------------

NSP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export NSP_FLOW_DIR = $(NSP_ROOT)/flow

# ---- Design ----------------------------------------------------------------
export DESIGN_NAME     = nsp
export DESIGN_NICKNAME = nsp
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(NSP_ROOT)/rtl/*.sv))
export SDC_FILE       = $(NSP_FLOW_DIR)/nsp_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ---- Synthesis -------------------------------------------------------------
# Flip-flops and clock buffers take the first threshold voltage named.
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_HIERARCHICAL    ?= 0

# The stock full- and half-adder map gives slow carry chains at this period.
export ADDER_MAP_FILE =

# ---- Corners ---------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---- Floorplan -------------------------------------------------------------
# Core 225.18 x 150.12 um, 3:2, from the plan's estimate until the first
# synthesis of the full RTL sets it. Height is 556 rows, a row count of
# 4 modulo 8, so that macros flush with the north edge keep their M4 pins
# on track. The die adds 1.08 um on every side for the pins.
export CORE_AREA ?= 1.08 1.08 226.26 151.2
export DIE_AREA  ?= 0 0 227.34 152.28

export FOOTPRINT_TCL      = $(NSP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(NSP_FLOW_DIR)/scan_replace.tcl

# Rows stop 2 um short of a macro's free sides, which keeps its pin edge
# open for the router and keeps cells off the macro's supply straps.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(NSP_FLOW_DIR)/pdn.tcl

# ---- Placement -------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(NSP_FLOW_DIR)/place_scan.tcl

# ---- Clock tree ------------------------------------------------------------
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(NSP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(NSP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ---- Repair ----------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# ---- Routing ---------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export LAYER_PARASITICS_FILE = $(NSP_FLOW_DIR)/parasitics.tcl
