# ----------------------------------------------------------------------------
# checks.mk  reset and scan simulations, and their bad inputs
# ----------------------------------------------------------------------------

PYTHON     ?= python3
VERIF_WORK := build/verif$(NSP_SUFFIX)
SCAN_ODB   ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: reset-xsim scan-shift check-scripts-fail

# ---- Checks ------------------------------------------------------------------
reset-xsim:
	$(PYTHON) scripts/reset_xsim.py --work $(VERIF_WORK)/reset

scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_ODB) --work $(VERIF_WORK)/scan

# ---- Bad inputs --------------------------------------------------------------
# Each run must fail, and for the stated reason, since a failure of another
# kind (a missing tool or file) would also end in FAIL.
define expect_fail
	@echo "---- $(1)"
	@mkdir -p $(VERIF_WORK)/bad
	@if $(2) > $(VERIF_WORK)/bad/$(1).log 2>&1; then \
	  tail -5 $(VERIF_WORK)/bad/$(1).log; echo "$(1): passed on a bad input"; exit 1; fi
	@grep -q -- "$(3)" $(VERIF_WORK)/bad/$(1).log || { \
	  tail -15 $(VERIF_WORK)/bad/$(1).log; echo "$(1): failed, but not with \"$(3)\""; exit 1; }
	@grep -m 3 -- "$(3)" $(VERIF_WORK)/bad/$(1).log
	@echo "$(1): fails as it should"
endef

SCAN_BAD := $(VERIF_WORK)/bad/scan

check-scripts-fail:
	$(call expect_fail,reset_missing_reset,$(PYTHON) scripts/reset_xsim.py \
	  --patch tests/cases/reset_xsim_missing_reset.patch --work $(VERIF_WORK)/bad/reset,FAIL s_axil_awready is)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_ODB) --work $(SCAN_BAD) --netlist-only
	$(PYTHON) tests/cases/scan_break_chain.py swap $(SCAN_BAD)/nsp_place.v $(SCAN_BAD)/swap.v
	$(call expect_fail,scan_swap,$(PYTHON) scripts/scan_shift_sim.py \
	  --netlist $(SCAN_BAD)/swap.v --work $(SCAN_BAD)/swap,is in no chain)
	$(PYTHON) tests/cases/scan_break_chain.py hold $(SCAN_BAD)/nsp_place.v $(SCAN_BAD)/hold.v
	$(call expect_fail,scan_hold,$(PYTHON) scripts/scan_shift_sim.py \
	  --netlist $(SCAN_BAD)/hold.v --work $(SCAN_BAD)/hold,wrong bits)
	@echo "---- scan_deep_clock (a good input: 16 more buffers ahead of one clock pin break no chain)"
	$(PYTHON) tests/cases/scan_break_chain.py deep $(SCAN_BAD)/nsp_place.v $(SCAN_BAD)/deep.v
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_BAD)/deep.v --work $(SCAN_BAD)/deep
