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

# ---- Sign-off checks -------------------------------------------------------
# Each --only run gets its own folder, because a run empties its folder first.
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

include flow/flow.mk
include scripts/checks.mk

early: place-ci
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/early

# ---- Continuous integration ------------------------------------------------
# The sign-off checks on the RTL run beside synthesis and placement, which
# use one thread for most of their time. Coverage joined at RTL freeze.
ci-rtl: model-test unit-test reset-xsim
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci

ci-flow: flow-selftest
	$(MAKE) early

ci:
	$(MAKE) -j 2 --output-sync=target ci-rtl ci-flow

test: ci

# Every check runs, side by side, and the target fails if any of them failed.
signoff: final views
	$(MAKE) -k -j 4 signoff-run final-checks scan-shift-final reset-xsim

.PHONY: signoff-run scan-shift-final
# --record writes the run's figures to runs/signoff.csv, which is committed
# as the command wrote it.
signoff-run:
	$(SIGNOFF) run $(CONFIG) --record -j $(JOBS) --out build/signoff/nsp

scan-shift-final:
	$(MAKE) scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb

# ---- Hand-off views --------------------------------------------------------
# GDS, abstract LEF, SS and FF timing models, netlist, SPEF and constraints
# of the routed block, under build/views.
VIEWS = build/views

.PHONY: views
views: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/nsp.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/nsp.spef
	DESIGN=$< SPEF=$(FLOW_RESULTS)/6_final.spef CORNER=slow VIEWS=$(VIEWS) \
	  $(FLOW_OPENROAD) scripts/write_views.tcl > $(VIEWS)/views_slow.log 2>&1
	DESIGN=$< SPEF=$(FLOW_RESULTS)/6_final.spef CORNER=fast VIEWS=$(VIEWS) \
	  $(FLOW_OPENROAD) scripts/write_views.tcl > $(VIEWS)/views_fast.log 2>&1
	DESIGN=$< SPEF=$(FLOW_RESULTS)/6_final.spef CORNER=slow MODE=shift VIEWS=$(VIEWS) \
	  $(FLOW_OPENROAD) scripts/write_views.tcl > $(VIEWS)/views_shift.log 2>&1
	@ls -l $(VIEWS)

clean:
	rm -rf build/*
