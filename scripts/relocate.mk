# ----------------------------------------------------------------------------
# relocate.mk  leaf relocation hand-off on a small block
# ----------------------------------------------------------------------------

FLOW_HOME        ?= /opt/orfs/flow
RELOCATE_WORK    ?= build/relocate
RELOCATE_CASES    = tests/cases/flow
RELOCATE_DRIVER   = $(RELOCATE_CASES)/relocate_handoff.tcl

# $(1) placement, $(2) folder of flow scripts, $(3) log
relocate_run = RELOCATE_CASE=$(abspath $(RELOCATE_CASES)/$(1).tcl) NSP_FLOW_DIR=$(abspath $(2)) \
  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads 4 -exit $(RELOCATE_DRIVER) > $(3) 2>&1

.PHONY: relocate-selftest relocate-selftest-bad

# ---- Fixture -------------------------------------------------------------------
relocate-selftest:
	@mkdir -p $(RELOCATE_WORK)
	@$(call relocate_run,relocate_across,flow,$(RELOCATE_WORK)/across.log) || \
	  { tail -20 $(RELOCATE_WORK)/across.log; exit 1; }
	@grep 'FLW-120[1-6]\|^relocate:' $(RELOCATE_WORK)/across.log
	@grep '^PASS relocate hand-off' $(RELOCATE_WORK)/across.log

# ---- Bad inputs ----------------------------------------------------------------
# Each must fail, and for the stated reason.
# $(1) name, $(2) placement, $(3) folder of flow scripts, $(4) expected failure
define relocate_expect_fail
	@echo "---- $(1)"
	@if $(call relocate_run,$(2),$(3),$(RELOCATE_WORK)/$(1).log); then \
	  echo "$(1): passed on a bad input"; exit 1; fi
	@grep -q -- "^FAIL relocate hand-off: .*$(4)" $(RELOCATE_WORK)/$(1).log || { \
	  tail -15 $(RELOCATE_WORK)/$(1).log; echo "$(1): failed, but not with \"$(4)\""; exit 1; }
	@grep '^FAIL' $(RELOCATE_WORK)/$(1).log
	@echo "$(1): fails as it should"
endef

# The second pass is put back into a copy of the flow scripts. A patch
# that no longer applies exactly stops the target.
RELOCATE_SECOND = $(RELOCATE_WORK)/second_pass

relocate-selftest-bad:
	@mkdir -p $(RELOCATE_SECOND)
	@cp flow/cts_sides.tcl flow/cts_relocate.tcl $(RELOCATE_SECOND)/
	@patch -s -F 0 $(RELOCATE_SECOND)/cts_relocate.tcl $(RELOCATE_CASES)/relocate_second_pass.patch
	$(call relocate_expect_fail,second_pass,relocate_across,$(RELOCATE_SECOND),clkbuf_1_1__f_clk moved across u_ram from east_reg_0)
	@grep -q '^FAIL relocate hand-off: clkbuf_1_1__f_clk moved across u_ram from east_reg_1' $(RELOCATE_WORK)/second_pass.log || \
	  { echo "second_pass: east_reg_1 not reported across u_ram"; exit 1; }
	$(call relocate_expect_fail,same_side,relocate_same_side,flow,east_reg_0 was not handed)
