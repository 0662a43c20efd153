# ----------------------------------------------------------------------------
# flow.mk  synthesis to layout through OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK  ?= $(FLOW_ROOT)/build/flow
FLOW_RTL   ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_CORES := 8

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/nsp/base
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/nsp/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/nsp/base

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, and synthesis keeps to LVT so that repair decides where
# SLVT goes.
FLOW_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) SDF* *_SL

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES="$(FLOW_RTL)" \
  $(FLOW_OVERRIDES)

FLOW_SDC = flow/nsp_flow.sdc flow/nsp_func.sdc

# ---- Stages ----------------------------------------------------------------
.PHONY: synth floorplan place cts route final place-ci

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) $(FLOW_SDC) flow/config.mk
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" clean_synth
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl flow/parasitics.tcl
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/place_scan.tcl flow/clone_registers.tcl flow/scan_stitch.tcl
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish
