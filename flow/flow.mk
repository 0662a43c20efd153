# ----------------------------------------------------------------------------
# flow.mk  synthesis to layout through OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# The outline variant: base is release 1.0's outline, and any other names
# the file flow/variant_NAME.mk, whose settings go to every ORFS step. Each
# variant builds in a folder of its own.
NSP_VARIANT ?= base
ifneq ($(NSP_VARIANT),base)
include $(FLOW_ROOT)/flow/variant_$(NSP_VARIANT).mk
NSP_SUFFIX          = -$(NSP_VARIANT)
FLOW_WORK          ?= $(FLOW_ROOT)/build/flow$(NSP_SUFFIX)
FLOW_VARIANT_INPUTS = flow/variant_$(NSP_VARIANT).mk $(FLOW_VARIANT_SCRIPTS)
endif

# CI places in a folder of its own, with neither the routability nor the
# timing loop of global placement and without the stage metrics. With both
# loops the step took 15 minutes, 13 with the timing loop alone. A full
# build never reuses this folder.
ifneq ($(filter place-ci early ci ci-flow test,$(MAKECMDGOALS)),)
FLOW_WORK  ?= $(FLOW_ROOT)/build/flow/ci
FLOW_PLACE  = GPL_ROUTABILITY_DRIVEN=0 GPL_TIMING_DRIVEN=0 SKIP_REPORT_METRICS=1
endif
FLOW_WORK  ?= $(FLOW_ROOT)/build/flow
FLOW_RTL   ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_CORES := 8

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/nsp/base
FLOW_CHECKS  = $(FLOW_WORK)/checks

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, and synthesis keeps to LVT so that repair decides where
# SLVT goes.
FLOW_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) SDF* *_SL

# The ORFS steps of one stage depend on each other but are not declared so,
# so they run one at a time even under make -j.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES="$(FLOW_RTL)" \
  $(FLOW_PLACE) $(FLOW_VARIANT_ARGS)

FLOW_SDC = flow/nsp_flow.sdc flow/nsp_func.sdc

FLOW_OPENROAD = openroad -no_init -threads $(FLOW_CORES) -exit

# ============================================================================
# Stages
# ============================================================================
# Each stage's database stays under build/flow/results, and a stage reruns
# when its input database or the content of its own inputs changes. A stamp
# holds the checksum of those inputs and is rewritten only when it differs,
# so a fresh checkout with unchanged files reuses a kept build folder. A
# stage reads only its own sections of config.mk, so that a routing setting
# does not start the flow again from synthesis.
FLOW_STAMPS = $(FLOW_WORK)/stamps

flow_section = awk '/^\# ---- /{on = /---- ($(1)) -/} on' flow/config.mk

define flow_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@{ cat $(2); $(call flow_section,$(3)); grep '$(4)' flow/flow.mk; } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_SDC)
FLOW_FLOORPLAN_INPUTS = flow/floorplan.tcl flow/floorplan_common.tcl flow/scan_replace.tcl flow/pdn.tcl flow/parasitics.tcl flow/wire_rc.tcl $(FLOW_VARIANT_INPUTS)
FLOW_GLOBAL_INPUTS    = flow/place_scan.tcl flow/clone_registers.tcl flow/scan_stitch.tcl
FLOW_DETAIL_INPUTS    = flow/place_repair.tcl flow/supply_connect.tcl
FLOW_CTS_INPUTS       = flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/port_clock.tcl flow/scan_reorder.tcl $(FLOW_VARIANT_CTS_SCRIPTS)
FLOW_ROUTE_INPUTS     = flow/route_pre.tcl flow/grt_pre.tcl flow/grt_layers.tcl
# Detailed routing reads no script of its own (the stamp reads its config
# section); /dev/null keeps cat from reading its input.
FLOW_DROUTE_INPUTS    = /dev/null
FLOW_ECO_INPUTS       = flow/eco_close.tcl flow/eco.tcl flow/eco_swap.tcl flow/nsp_shift.sdc

$(eval $(call flow_stamp,synth,$(FLOW_SYNTH_INPUTS),Design|Synthesis,^FLOW_.*DONT_USE))
$(eval $(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS),Corners|Floorplan,^FLOW_DONT_USE))
$(eval $(call flow_stamp,global,$(FLOW_GLOBAL_INPUTS),Placement,^FLOW_DONT_USE))
$(eval $(call flow_stamp,detail,$(FLOW_DETAIL_INPUTS),Placement|Repair,^FLOW_DONT_USE))
$(eval $(call flow_stamp,cts,$(FLOW_CTS_INPUTS),Clock tree|Repair,^FLOW_DONT_USE))
$(eval $(call flow_stamp,route,$(FLOW_ROUTE_INPUTS),Routing|Repair,^FLOW_DONT_USE))
$(eval $(call flow_stamp,eco,$(FLOW_ECO_INPUTS),ECO,^FLOW_DONT_USE))
$(eval $(call flow_stamp,droute,$(FLOW_DROUTE_INPUTS),Detailed routing,^FLOW_DONT_USE))

.PHONY: FORCE
FORCE:
.PHONY: synth floorplan place cts grt droute route final place-ci

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
droute: $(FLOW_RESULTS)/5_2_route.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" clean_synth
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/global.sha
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_STAMPS)/detail.sha
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_1_grt

# Detailed routing is most of the run and scales with threads, so it takes
# all but one core of the machine, at a fixed count.
FLOW_ROUTE_CORES := 14

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/droute.sha
	$(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_2_route

# The closing ECO (flow/eco_close.tcl: full ECO, its routing, then the
# threshold-voltage swaps) runs on the detailed route ahead of fill.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/eco.sha
	$(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_3_fillcell do-5_route do-5_route.sdc

# The final report writes 6_final.odb at its start and the GDS comes last,
# so a stage that was stopped half-way leaves a new database beside an old
# GDS. A stamp written after the GDS marks the stage as done.
$(FLOW_STAMPS)/final.done: $(FLOW_RESULTS)/5_route.odb
	rm -f $@
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish
	$(FLOW_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-gds
	touch $@

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.done
	@test -f $@

# A trial of the full ECO (flow/eco.tcl) on the global route, in a folder of
# its own: estimated wires, no detailed routing (ECO_TRIAL). It runs the
# script's Tcl and prints the slack it reaches.
FLOW_ECO_TRIAL = $(FLOW_WORK)/eco_trial

.PHONY: eco-trial
eco-trial: $(FLOW_RESULTS)/5_1_grt.odb
	rm -rf $(FLOW_ECO_TRIAL)
	mkdir -p $(FLOW_ECO_TRIAL)/results/asap7/nsp/base $(FLOW_ECO_TRIAL)/reports/asap7/nsp/base \
	  $(FLOW_ECO_TRIAL)/logs/asap7/nsp/base
	cp -r $(FLOW_WORK)/objects $(FLOW_ECO_TRIAL)/
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_ECO_TRIAL)/results/asap7/nsp/base/5_2_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_ECO_TRIAL)/results/asap7/nsp/base/
	touch $(FLOW_ECO_TRIAL)/reports/asap7/nsp/base/5_route_drc.rpt
	ECO_TRIAL=1 $(FLOW_ORFS) WORK_HOME=$(FLOW_ECO_TRIAL) NUM_CORES=4 \
	  PRE_FILLCELL_TCL=$(FLOW_ROOT)/flow/eco.tcl \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_3_fillcell

# The full ECO on a copy of the detailed route, in a folder of its own, with
# the steps that ECO_STEPS names (all by default). It routes its changes and
# writes 5_3_fillcell.odb there; the flow's own stages are not touched.
FLOW_ECO_ROUTE  = $(FLOW_WORK)/eco_route
ECO_STEPS      ?= clock design setup hold reset ports
ECO_SOURCE     ?= $(FLOW_WORK)

# ECO_SCRIPT flow/eco_close.tcl adds the threshold-voltage swaps after the
# full ECO (run 013).
ECO_SCRIPT ?= flow/eco.tcl

.PHONY: eco-route-trial
eco-route-trial:
	rm -rf $(FLOW_ECO_ROUTE)
	mkdir -p $(FLOW_ECO_ROUTE)/results/asap7/nsp/base $(FLOW_ECO_ROUTE)/reports/asap7/nsp/base \
	  $(FLOW_ECO_ROUTE)/logs/asap7/nsp/base
	cp -r $(ECO_SOURCE)/objects $(FLOW_ECO_ROUTE)/
	cp $(ECO_SOURCE)/results/asap7/nsp/base/5_2_route.odb $(ECO_SOURCE)/results/asap7/nsp/base/5_1_grt.sdc \
	  $(FLOW_ECO_ROUTE)/results/asap7/nsp/base/
	cp $(ECO_SOURCE)/reports/asap7/nsp/base/5_route_drc.rpt $(FLOW_ECO_ROUTE)/reports/asap7/nsp/base/
	ECO_STEPS="$(ECO_STEPS)" $(FLOW_ORFS) WORK_HOME=$(FLOW_ECO_ROUTE) NUM_CORES=$(FLOW_ROUTE_CORES) \
	  PRE_FILLCELL_TCL=$(FLOW_ROOT)/$(ECO_SCRIPT) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_3_fillcell

# ============================================================================
# Repeatability
# ============================================================================
# One stage run twice from the same input files, each copy in a folder of its
# own under build/flow/repeat, at the flow's thread count, and the outputs
# compared by checksum. REPEAT_STAGE is grt (global route, from the tree
# stage; both copies side by side) or eco (the closing ECO, from the
# detailed route; one after the other, since each takes up to 22 GB).
# REPEAT_FROM names the build folder that holds the inputs. The copies'
# folder names differ in length on purpose: a session's heap addresses
# follow the lengths of its paths, and an order taken from Tcl handles,
# which name addresses, then differs between them as it did between runs
# 019 and 020.
REPEAT_STAGE ?= grt
REPEAT_FROM  ?= $(FLOW_WORK)
FLOW_REPEAT   = $(FLOW_WORK)/repeat/$(REPEAT_STAGE)
ifeq ($(REPEAT_STAGE),grt)
REPEAT_INPUTS  = results/asap7/nsp/base/4_cts.odb results/asap7/nsp/base/4_cts.sdc
REPEAT_STEP    = do-5_1_grt
REPEAT_OUTPUTS = 5_1_grt.odb 5_1_grt.sdc route.guide
REPEAT_CORES   = $(FLOW_CORES)
REPEAT_SERIAL  = 0
else
REPEAT_INPUTS  = results/asap7/nsp/base/5_2_route.odb results/asap7/nsp/base/5_1_grt.sdc \
  reports/asap7/nsp/base/5_route_drc.rpt
REPEAT_STEP    = do-5_3_fillcell
REPEAT_OUTPUTS = 5_3_fillcell.odb
REPEAT_CORES   = $(FLOW_ROUTE_CORES)
REPEAT_SERIAL  = 1
endif

.PHONY: repeat-stage
repeat-stage:
	rm -rf $(FLOW_REPEAT)
	for copy in a copy-b; do \
	  for dir in results reports logs objects; do mkdir -p $(FLOW_REPEAT)/$$copy/$$dir/asap7/nsp/base; done; \
	  for file in $(REPEAT_INPUTS); do cp $(REPEAT_FROM)/$$file $(FLOW_REPEAT)/$$copy/$$file; done; \
	done
	for copy in a copy-b; do \
	  $(FLOW_ORFS) WORK_HOME=$(FLOW_REPEAT)/$$copy NUM_CORES=$(REPEAT_CORES) \
	    DONT_USE_CELLS="$(FLOW_DONT_USE)" $(REPEAT_STEP) > $(FLOW_REPEAT)/$$copy.log 2>&1 & \
	  if [ $(REPEAT_SERIAL) = 1 ]; then wait $$! || exit 1; fi; \
	done; wait
	@status=0; for file in $(REPEAT_OUTPUTS); do \
	  a=$$(sha1sum < $(FLOW_REPEAT)/a/results/asap7/nsp/base/$$file | cut -c1-12); \
	  b=$$(sha1sum < $(FLOW_REPEAT)/copy-b/results/asap7/nsp/base/$$file | cut -c1-12); \
	  if [ "$$a" = "$$b" ]; then echo "repeat $(REPEAT_STAGE): $$file equal ($$a)"; \
	  else echo "repeat $(REPEAT_STAGE): $$file differs ($$a, $$b)"; status=1; fi; \
	done; exit $$status

# Checksums of every stage's database and of the guides and GDS, to set two
# builds side by side
FLOW_STAGE_FILES = 1_synth.odb 2_floorplan.odb 3_3_place_gp.odb 3_place.odb 4_cts.odb \
  5_1_grt.odb route.guide 5_2_route.odb 5_3_fillcell.odb 6_final.odb 6_final.gds

.PHONY: stage-checksums
stage-checksums:
	@cd $(FLOW_RESULTS) && for file in $(FLOW_STAGE_FILES); do \
	  printf '%s  %s\n' "$$(sha1sum < $$file | cut -c1-12)" $$file || exit 1; done

.PHONY: clean-flow-synth clean-flow-floorplan clean-flow-place clean-flow-cts
clean-flow-synth:
	rm -f $(FLOW_RESULTS)/1_*
clean-flow-floorplan:
	rm -f $(FLOW_RESULTS)/2_*
clean-flow-place:
	rm -f $(FLOW_RESULTS)/3_*
clean-flow-cts:
	rm -f $(FLOW_RESULTS)/4_*

# ============================================================================
# Checks
# ============================================================================
# Each report writes its log under build/flow/checks and fails on a miss. A
# variant's reports see its settings.
FLOW_CHECK_ENV = $(if $(NSP_SUFFIX),NSP_VARIANT=$(NSP_VARIANT) $(FLOW_VARIANT_ARGS))
FLOW_CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb

define flow_report
	@mkdir -p $(FLOW_CHECKS)
	DESIGN=$(2) $(FLOW_CHECK_ENV) $(3) $(FLOW_OPENROAD) scripts/$(1).tcl > $(FLOW_CHECKS)/$(4).log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^read_\|^OpenROAD\|^Features\|^This program\|^Components' $(FLOW_CHECKS)/$(4).log; exit $$status
endef

.PHONY: outline check-constraints check-floorplan check-fanout check-vt check-stages check-clocks flow-checks

outline: $(FLOW_RESULTS)/1_synth.odb
	$(call flow_report,outline,$<,,outline)

# Scan chains are stitched after global placement, which place-ci reaches.
place-ci: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(call flow_report,check_constraints,$<,SDC=flow/nsp_func.sdc MODE=func,constraints_func)
	$(call flow_report,check_constraints,$<,SDC=flow/nsp_shift.sdc MODE=shift,constraints_shift)
	$(call flow_report,check_constraints,$<,SDC=flow/nsp_flow.sdc MODE=flow,constraints_flow)
	$(call flow_report,check_floorplan,$<,SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb GLOBAL_PLACEMENT=1,floorplan_global)

check-floorplan: $(FLOW_CHECK_DB)
	$(call flow_report,check_floorplan,$<,SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb,floorplan)

check-fanout: $(FLOW_CHECK_DB)
	$(call flow_report,fanout_report,$<,,fanout)

check-vt: $(FLOW_CHECK_DB)
	$(call flow_report,vt_report,$<,,vt)

check-stages: $(FLOW_CHECK_DB)
	$(call flow_report,stage_report,$<,$(FLOW_CHECK_TREE),stages)

check-clocks: $(FLOW_CHECK_DB)
	$(call flow_report,clock_report,$<,$(FLOW_CHECK_TREE),clocks)

flow-checks: check-floorplan check-fanout check-vt check-stages check-clocks

# Clock nets of the global route against their Steiner length (run 009: 12
# nets below clock gates at 2.6 to 4.2 times theirs)
.PHONY: check-clock-route
check-clock-route: $(FLOW_RESULTS)/5_1_grt.odb
	$(call flow_report,clock_route_check,$<,,clock_route)

# The routed block, with the flow's extraction and the propagated tree
FLOW_FINAL_CHECKS = FLOW_CHECK_DB=$(FLOW_RESULTS)/6_final.odb \
  FLOW_CHECK_TREE="CLOCK_TREE_BUILT=1 SPEF=$(FLOW_RESULTS)/6_final.spef"

.PHONY: final-checks
final-checks: $(FLOW_RESULTS)/6_final.odb
	$(MAKE) $(FLOW_FINAL_CHECKS) flow-checks

# ============================================================================
# Report scripts on bad inputs
# ============================================================================
# Each must fail on its input from tests/cases/flow and say why.
FLOW_CASES = tests/cases/flow

define flow_selftest
	@mkdir -p $(FLOW_CHECKS)
	@if DESIGN=$(2) $(3) $(FLOW_OPENROAD) scripts/$(1).tcl > $(FLOW_CHECKS)/selftest_$(1).log 2>&1; then \
	  echo "selftest $(1): passed a bad input"; exit 1; fi
	@grep -q '$(4)' $(FLOW_CHECKS)/selftest_$(1).log || { echo "selftest $(1): no '$(4)'"; exit 1; }
	@grep 'FAIL' $(FLOW_CHECKS)/selftest_$(1).log | head -5
endef

.PHONY: flow-selftest
flow-selftest:
	$(call flow_selftest,fanout_report,$(FLOW_CASES)/fanout_wide.v,TOP=fanout_wide,drive more than 24 loads)
	$(call flow_selftest,vt_report,$(FLOW_CASES)/vt_heavy.v,TOP=vt_heavy,SLVT is 66.7% of cells)
	$(call flow_selftest,stage_report,$(FLOW_CASES)/stage_thin.v,TOP=stage_thin SDC=$(FLOW_CASES)/stage_thin.sdc UNITS=*u_lane*,1 thin stages)
	$(call flow_selftest,check_constraints,$(FLOW_CASES)/stage_thin.v,TOP=stage_thin SDC=$(FLOW_CASES)/constraints_unmatched.sdc,matches nothing)
	$(call flow_selftest,check_floorplan,$(FLOW_CASES)/floorplan_bad.def,,u_vbuf.u_ram is R0)
	$(call flow_selftest,check_floorplan,$(FLOW_CASES)/floorplan_bad.def,,signal wire points on M8 or M9)
	$(call flow_selftest,clock_report,$(FLOW_CASES)/clock_skewed.v,TOP=clock_skewed SDC=$(FLOW_CASES)/clock_skewed.sdc,reg_clk and clk means -66.3 ps apart)
	@if $(PYTHON) scripts/calibrate_rc.py --csv $(FLOW_CASES)/../calibrate/nets.csv \
	  --spef $(FLOW_CASES)/../calibrate/renamed_parasitics.txt --setrc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  > $(FLOW_CHECKS)/selftest_calibrate_rc.log 2>&1; then \
	  echo "selftest calibrate_rc: passed a bad input"; exit 1; fi
	@grep 'FAIL' $(FLOW_CHECKS)/selftest_calibrate_rc.log
	@echo "selftest: every report failed on its bad input"

# ============================================================================
# Layout picture
# ============================================================================
FLOW_PICTURE_DB ?= $(FLOW_RESULTS)/3_place.odb
FLOW_PICTURE_WIRES ?= 0

.PHONY: flow-picture
flow-picture: $(FLOW_PICTURE_DB)
	@mkdir -p $(FLOW_CHECKS)
	DESIGN=$< DEF=$(FLOW_CHECKS)/picture.def $(FLOW_OPENROAD) scripts/write_def.tcl > $(FLOW_CHECKS)/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd layout_file=$(FLOW_CHECKS)/picture.def \
	  -rd png=$(FLOW_WORK)/layout.png -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd wires=$(FLOW_PICTURE_WIRES)

# ============================================================================
# Cell count by unit
# ============================================================================
# A separate synthesis that keeps every module, for counting only. Flat
# synthesis, which the flow uses, names its gates without their unit.
FLOW_COUNT = $(FLOW_ROOT)/build/flow/count

.PHONY: count
count: $(FLOW_RTL) $(FLOW_SDC)
	$(FLOW_ORFS) WORK_HOME=$(FLOW_COUNT) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth
	$(FLOW_ORFS) WORK_HOME=$(FLOW_COUNT) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys
	grep -E "^=== |Number of cells|cells$$|Chip area" $(FLOW_COUNT)/reports/asap7/nsp/base/synth_stat.txt
