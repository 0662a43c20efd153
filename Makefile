# ----------------------------------------------------------------------------
# Makefile  model, bench, flow, sign-off and hand-off views of nsp
# ----------------------------------------------------------------------------

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/nsp.toml
JOBS    ?= 8

.PHONY: all test ci model-test unit-test bench mutants early checks signoff clean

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
ci: model-test unit-test reset-xsim flow-selftest
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci
	$(MAKE) early

test: ci

signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/*
