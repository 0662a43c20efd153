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

# The sequencer's pass and command tables are case functions that Yosys
# turns into ROMs of up to 26,624 bits. They map to logic, so the stock
# 4,096-bit guard against inferred RAMs is raised above them.
export SYNTH_MEMORY_MAX_BITS = 32768

# The stock full- and half-adder map gives slow carry chains at this period.
export ADDER_MAP_FILE =

# ---- Corners ---------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---- Floorplan -------------------------------------------------------------
# Outline from the first synthesis of the full RTL (make outline): 80,932
# cells, 11,013.0 um2 with every flip-flop at the size of its scan twin,
# and 10,892.7 um2 of SRAMs, at 54% need 40,566 um2. At 3:2 that is 164.4
# um high. The height is rounded to 612 rows (165.24 um), a row count of 4
# modulo 8, so that macros flush with the north edge keep their M4 pins on
# track, and the width to 4,590 sites (247.86 um), for 53.5%. The die adds
# 1.08 um on every side for the pins.
export CORE_AREA ?= 1.08 1.08 248.94 166.32
export DIE_AREA  ?= 0 0 250.02 167.40

export FOOTPRINT_TCL      = $(NSP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(NSP_FLOW_DIR)/scan_replace.tcl

# Rows stop 2 um short of a macro's free sides, which keeps its pin edge
# open for the router and keeps cells off the macro's supply straps.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(NSP_FLOW_DIR)/pdn.tcl

# The stock floorplan step repairs setup without any placement, which costs
# minutes and is undone by global placement. It only strips ABC's buffers.
export REMOVE_ABC_BUFFERS = 1

# ---- Placement -------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export POST_RESIZE_TCL       = $(NSP_FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(NSP_FLOW_DIR)/place_scan.tcl
export POST_DETAIL_PLACE_TCL = $(NSP_FLOW_DIR)/supply_connect.tcl

# ---- Clock tree ------------------------------------------------------------
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(NSP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(NSP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The stock arguments, with no non-default rule on any clock net. Runs 007
# to 015 put double spacing on the upper half of the tree's levels
# (-apply_ndr half). Clock nets route on M5 to M7, where M6 is the only
# horizontal layer; in the Gram storage each of the 64 entry clocks has a
# root net with that rule, and global route took those roots 2.3 to 2.8
# times their Steiner length around the block's east half (make
# check-clock-route, run 012). The route probe on run 012's tree
# (scripts/route_probe.tcl, with and without NDR=drop) gave, without the
# rule: no entry clock root among the 25 clock nets furthest beyond their
# half perimeter, clock nets 44,933 um against 46,527 um, clk registers at
# 344 to 504 ps against 349 to 632 ps, and setup WNS -78.6 ps against
# -536.9 ps before repair. In a fresh session the detailed router also
# marked about 915 M1 and M2 spacings of the rule at the trunks' pins
# that it could not clear, which kept the closing ECO's routing passes
# running over the whole block (runs 013 to 015).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUF_LIST)} -apply_ndr none

# ---- Repair ----------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
# Repair takes every failing endpoint. In run 009, with a tenth of them,
# placement and the tree stage still ended with every endpoint met, and
# global route left 901 of 1,707 failing.
export TNS_END_PERCENT    = 100

# ---- Routing ---------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# Clock nets route on M5 and above, which the tree's wire estimate assumes.
export MIN_CLK_ROUTING_LAYER = M5

export LAYER_PARASITICS_FILE = $(NSP_FLOW_DIR)/parasitics.tcl
export FASTROUTE_TCL         = $(NSP_FLOW_DIR)/route_pre.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(NSP_FLOW_DIR)/grt_pre.tcl
# ---- Detailed routing ------------------------------------------------------
# Detailed routing runs to its own end (64 iterations at most). Runs 008
# and 009 stopped it after six, with one M3 spacing violation left; the
# iterations after the sixth work on a few violations and take minutes.
export DETAILED_ROUTE_END_ITERATION = 64
# The full closing ECO (route_eco.tcl and eco.tcl, in the router's session)
# is not part of the flow. In run 011 it routed to no violation, but the
# router's second pass rerouted every net, the repair made on the old wires
# did not hold (setup -63.0 ps before it, -70.8 ps after), hold at FF went
# to -37.5 ps at sign-off, and the stage took 75 minutes more. It stays as a
# trial (make eco-route-trial).

# ---- ECO -------------------------------------------------------------------
# Ahead of fill, the closing ECO (eco_close.tcl) runs on the detailed route
# in a fresh session: the full ECO (eco.tcl) with the steps below, the
# detailed routing of the nets that it changed, and an extraction of its
# result; then the cells of the paths that still miss setup on that
# extraction take their SLVT twins, which keep outline and pins, so that
# nothing is routed again (eco_swap.tcl). After the routing of its changes
# the ECO repairs hold, judges the SRAM clock leads and the late port
# registers and splits slow signal nets again on the extraction of the
# routed result (at most two rounds, and a third for signal slew alone).
# Steps: repeat (a buffer halfway along a clock net whose far loads see more
# than ECO_REPEAT_SLEW), regclk (reg_clk's root delay buffers out while
# reg_clk's mean lies over 15 ps after clk's), sram (delay buffers at the
# clock gate's input of each SRAM that leads the clk mean by more than
# 75 ps, and for one that leads by less than 45 ps the gate's input on an
# earlier tree net within 40 um), sinks (a flip-flop left on a branch net
# moves to the nearest leaf below it), split (the slow loads of a signal
# net behind a buffer, see ECO_SPLIT_SLEW), clock (port registers more than
# 25 ps from the clk mean: a late one's clock gate input moves to an
# earlier tree net; an ungated one's clock pin moves to a tree net within
# 20 um that arrives 10 ps earlier, or else its leaf buffer's input to one
# within 80 um; an early one gets a delay buffer), design (slew and
# capacitance), hold (at ECO_HOLD_MARGIN ps; a new hold buffer that drives
# more than 40 um becomes a BUFx4), reset (shift-mode reset hold) and ports
# (a buffer on each input port that reaches logic directly).
export PRE_FILLCELL_TCL ?= $(NSP_FLOW_DIR)/eco_close.tcl
export ECO_STEPS        ?= repeat regclk sram sinks split clock design hold reset ports
# repair_design finds no estimated parasitics on the routed database
# (EST-0027) and works on wire-load models there, so the design step keeps
# capacitance in check and the split step repairs routed slew.
export ECO_SLEW_MARGIN  ?= 10
export ECO_CAP_MARGIN   ?= 0
export ECO_HOLD_MARGIN  ?= 3
# ECO_REPEAT_SLEW is sign-off's clock slew limit (60 ps at TT), read at SS
# on the extraction, which keeps about 5% in hand at TT.
export ECO_REPEAT_SLEW  ?= 60
# ECO_SPLIT_SLEW (ps, on the extraction, at SS and FF): a signal net with a
# load over it gets its slow loads behind a buffer. 280 ps keeps 12.5% in
# hand under sign-off's 320 ps at every corner.
export ECO_SPLIT_SLEW   ?= 280
# ECO_ROUTED_SLEW (ps): the split step's test in each routed round.
export ECO_ROUTED_SLEW  ?= 300
