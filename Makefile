# ----------------------------------------------------------------------------
# Makefile  model, bench, flow, sign-off and hand-off views of nsp
# ----------------------------------------------------------------------------

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/nsp.toml
JOBS    ?= 8

.PHONY: all test ci ci-rtl ci-flow model-test unit-test bench mutants early checks signoff clean

all: final

# ---- Model -----------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model/tests

unit-test:
	sh tests/unit/run_scalar.sh
	sh tests/unit/run_lane.sh
	sh tests/unit/run_input.sh
	sh tests/unit/run_sram_clock.sh
	sh tests/unit/run_span.sh

# ---- Sign-off checks -------------------------------------------------------
# Each --only run gets its own folder, because a run empties its folder first.
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

include flow/flow.mk
include scripts/checks.mk
include scripts/markers.mk
include scripts/formal.mk
include scripts/top2.mk
include scripts/relocate.mk
include scripts/power.mk

early: place-ci
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early

# ---- Continuous integration ------------------------------------------------
# The sign-off checks on the RTL run beside synthesis and placement, which
# use one thread for most of their time. Coverage joined at RTL freeze.
ci-rtl: model-test unit-test reset-xsim mutant-proofs mutant-tests
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci

ci-flow: flow-selftest views-selftest relocate-selftest relocate-selftest-bad power-groups-bad
	$(MAKE) early

ci:
	$(MAKE) -j 2 --output-sync=target ci-rtl ci-flow

test: ci

# Every check runs, side by side, and the target fails if any of them failed.
signoff: final views
	$(MAKE) -k -j 4 signoff-run final-checks check-clock-route scan-shift-final reset-xsim

.PHONY: signoff-run scan-shift-final
# --record writes the run's figures to runs/signoff.csv, which is committed
# as the command wrote it. An outline variant (NSP_VARIANT=small) is judged
# under its own name with its own settings.
SIGNOFF_VARIANT = $(if $(NSP_SUFFIX),-D variant=$(NSP_VARIANT) -D suffix=$(NSP_SUFFIX) -D flow=build/flow$(NSP_SUFFIX))
signoff-run:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_VARIANT) --record -j $(JOBS) --out build/signoff/nsp$(NSP_SUFFIX)

scan-shift-final:
	$(MAKE) scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb

# ---- Hand-off views --------------------------------------------------------
# GDS, abstract LEF, setup and hold timing views at SS and FF, netlists,
# SPEF, the SDC of each mode and the block's reports, from a routed block,
# under build/views. Each view is written in a session of its own on two
# threads. VIEWS_SOURCE names another results folder, such as a saved run.
VIEWS          = build/views$(NSP_SUFFIX)
VIEWS_SOURCE  ?= $(FLOW_RESULTS)
VIEWS_DB       = $(VIEWS_SOURCE)/6_final.odb
VIEWS_OPENROAD = openroad -no_init -threads 2 -exit
VIEWS_STA      = sta -no_init -exit
VIEWS_LOG      = $(VIEWS)/logs

define views_session
	VIEW=$(1) $(2) DESIGN=$(VIEWS_DB) SPEF=$(VIEWS)/nsp.spef VIEWS=$(VIEWS) \
	  $(VIEWS_OPENROAD) scripts/write_views.tcl > $(VIEWS_LOG)/$(3).log 2>&1 || \
	  { tail -20 $(VIEWS_LOG)/$(3).log; exit 1; }
endef

# The final stage extracts the routed block with the platform's rules after
# writing 6_final.odb. Without that SPEF, a copy of the database is
# extracted in a session of its own.

# Each corner's timing views take three steps: the block's delays with OCV
# as SDF, the SDC's driver alone into each input pin, and the model with its
# setup and hold views. The SDF and the steps' files stay in build/views/work.
define views_timing
	$(call views_session,sdf,CORNER=$(1),sdf_$(2))
	VIEW=drivers CORNER=$(1) VIEWS=$(VIEWS) $(VIEWS_STA) scripts/write_views.tcl \
	  > $(VIEWS_LOG)/drivers_$(2).log 2>&1 || { tail -20 $(VIEWS_LOG)/drivers_$(2).log; exit 1; }
	$(call views_session,liberty,CORNER=$(1),liberty_$(2))
endef

# A report's verdict on the design does not stop the views, since its misses
# stand in signoff/pending; a report without a verdict does.
define views_report
	-DESIGN=$(VIEWS_DB) $(2) $(VIEWS_OPENROAD) scripts/$(1).tcl > $(VIEWS_LOG)/$(3).log 2>&1
	grep -v '^\[INFO\|^read_\|^OpenROAD\|^Features\|^This program\|^Components' \
	  $(VIEWS_LOG)/$(3).log > $(VIEWS)/reports/$(3).rpt
	@grep -q '^$(4) \(PASS\|FAIL\)' $(VIEWS)/reports/$(3).rpt || \
	  { tail -20 $(VIEWS_LOG)/$(3).log; echo "$(3): no verdict"; exit 1; }
endef

.PHONY: views views-check views-selftest
views: $(VIEWS_DB)
	@mkdir -p $(VIEWS)/reports $(VIEWS)/work $(VIEWS_LOG)
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS)/nsp.gds

	if [ $(VIEWS_SOURCE)/6_final.spef -nt $(VIEWS_DB) ]; then \
	  cp $(VIEWS_SOURCE)/6_final.spef $(VIEWS)/nsp.spef; \
	else \
	  cp $(VIEWS_DB) $(VIEWS)/extract.odb && \
	  VIEW=extract DESIGN=$(VIEWS)/extract.odb VIEWS=$(VIEWS) \
	    $(VIEWS_OPENROAD) scripts/write_views.tcl > $(VIEWS_LOG)/extract.log 2>&1 && \
	  rm $(VIEWS)/extract.odb; \
	fi

	$(call views_session,abstract,,abstract)
	$(call views_session,sdc,CORNER=slow MODE=func,sdc_func)
	$(call views_session,sdc,CORNER=slow MODE=shift,sdc_shift)
	$(call views_timing,slow,SS)
	$(call views_timing,fast,FF)
	@grep -h '^sdf:\|^drivers:\|^reset \|^views:' $(VIEWS_LOG)/sdf_*.log $(VIEWS_LOG)/drivers_*.log $(VIEWS_LOG)/liberty_*.log

	$(call views_report,vt_report,,vt,VT)
	awk '$$1 == "LVT" || $$1 == "SLVT" { area[$$1] = $$4; total += $$4 } \
	  END { printf "area share   LVT %.1f%%, SLVT %.1f%%\n", 100 * area["LVT"] / total, 100 * area["SLVT"] / total }' \
	  $(VIEWS)/reports/vt.rpt >> $(VIEWS)/reports/vt.rpt
	$(call views_report,stage_report,CLOCK_TREE_BUILT=1 SPEF=$(VIEWS)/nsp.spef,stages,STAGE)
	$(call views_report,fanout_report,,fanout,FANOUT)
	@ls -l $(VIEWS) $(VIEWS)/reports

# ---- View check --------------------------------------------------------------
# Each corner's setup and hold views in a one-instance wrapper against the
# flat block at that corner, and the views, report sections, outline and
# pins. The block step also runs at TT, which has no view, for the clock
# insertion delay that the integration notes give. Every step runs, and the
# target fails if any failed.
VIEWS_CHECK = $(VIEWS)/check

views-check:
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.top_cell(); box = top.dbbox(); \
	  print(top.name, box.left, box.bottom, box.right, box.top)' $(VIEWS)/nsp.gds \
	  > $(VIEWS_CHECK)/gds_outline.txt || status=1; \
	STEP=files VIEWS=$(VIEWS) GDS_OUTLINE=$(VIEWS_CHECK)/gds_outline.txt \
	  $(VIEWS_STA) scripts/check_views.tcl 2>&1 | tee $(VIEWS_CHECK)/files.log | grep -v '^Warning'; \
	grep -q '^VIEWS PASS' $(VIEWS_CHECK)/files.log || status=1; \
	for corner in SS FF; do \
	  STEP=block CORNER=$$corner DESIGN=$(VIEWS_DB) SPEF=$(VIEWS)/nsp.spef FIGURES=$(VIEWS_CHECK)/block_$$corner.txt \
	    $(VIEWS_OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK)/block_$$corner.log 2>&1 || \
	    { tail -5 $(VIEWS_CHECK)/block_$$corner.log; echo "FAIL block figures at $$corner"; status=1; }; \
	  STEP=view CORNER=$$corner FIGURES=$(VIEWS_CHECK)/block_$$corner.txt \
	    LIBERTY=$(VIEWS)/nsp_$${corner}_setup.lib HOLD_LIBERTY=$(VIEWS)/nsp_$${corner}_hold.lib \
	    $(VIEWS_STA) scripts/check_views.tcl > $(VIEWS_CHECK)/view_$$corner.log 2>&1; \
	  grep -v '^Warning\|^OpenSTA\|^License\|^This \|^under \|^$$' $(VIEWS_CHECK)/view_$$corner.log; \
	  grep -q "^VIEW PASS $$corner" $(VIEWS_CHECK)/view_$$corner.log || status=1; \
	done; \
	STEP=block CORNER=TT DESIGN=$(VIEWS_DB) SPEF=$(VIEWS)/nsp.spef FIGURES=$(VIEWS_CHECK)/block_TT.txt \
	  $(VIEWS_OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK)/block_TT.log 2>&1 || \
	  { tail -5 $(VIEWS_CHECK)/block_TT.log; echo "FAIL block figures at TT"; status=1; }; \
	grep '^latency' $(VIEWS_CHECK)/block_TT.txt | sed 's/^/TT (no view, block only): /' || status=1; \
	exit $$status

# Views of a few ports that read s_axis_tdata[0] setup and m_axis_tvalid hold
# better than the committed figures, with a missing clock tree path and a
# missing port, must fail.
VIEWS_CASES = tests/cases/views

views-selftest:
	@mkdir -p $(VIEWS_CHECK)
	cp $(VIEWS_CASES)/block_SS.txt $(VIEWS_CHECK)/selftest_SS.txt
	@if STEP=view CORNER=SS SDC=$(VIEWS_CASES)/budgets_small.sdc FIGURES=$(VIEWS_CHECK)/selftest_SS.txt \
	  LIBERTY=$(VIEWS_CASES)/nsp_skewed_SS_setup.lib HOLD_LIBERTY=$(VIEWS_CASES)/nsp_skewed_SS_hold.lib \
	  $(VIEWS_STA) scripts/check_views.tcl > $(VIEWS_CHECK)/selftest.log 2>&1; then \
	  cat $(VIEWS_CHECK)/selftest.log; echo "views-selftest: passed a bad view"; exit 1; fi
	@grep -q '^FAIL s_axis_tdata\[0\] setup' $(VIEWS_CHECK)/selftest.log && \
	  grep -q '^FAIL m_axis_tvalid hold' $(VIEWS_CHECK)/selftest.log || \
	  { cat $(VIEWS_CHECK)/selftest.log; echo "views-selftest: failed, but not on the skewed setup and hold"; exit 1; }
	@grep '^FAIL\|^VIEW' $(VIEWS_CHECK)/selftest.log
	@echo "views-selftest: the bad views fail as they should"

clean:
	rm -rf build/*
