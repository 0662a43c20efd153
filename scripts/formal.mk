# ----------------------------------------------------------------------------
# formal.mk  mutant proofs, unit tests on mutated copies
# ----------------------------------------------------------------------------

PYTHON      ?= python3
FORMAL_WORK := build/formal
FORMAL_SEQ  := $(FORMAL_WORK)/sequencer
SLANG_FLAGS := --single-unit --compat vcs --ignore-timing --ignore-assertions
UNIT_PASSES := script tests/formal/unit_netlist.ys

.PHONY: mutant-proofs mutant-proofs-fail mutant-tests

# ---- Sequencer netlists ------------------------------------------------------
$(FORMAL_SEQ)/original.json: rtl/nsp_sequencer.sv tests/formal/unit_netlist.ys
	@mkdir -p $(FORMAL_SEQ)
	yosys -q -l $(FORMAL_SEQ)/original.log \
	  -p 'read_slang --top nsp_sequencer $(SLANG_FLAGS) rtl/nsp_sequencer.sv; $(UNIT_PASSES); write_json $@'

$(FORMAL_SEQ)/mutant_18.json: $(FORMAL_SEQ)/original.json tests/formal/mutate.py
	$(PYTHON) tests/formal/mutate.py 18 $< $@

$(FORMAL_SEQ)/mutant_29.json: rtl/nsp_sequencer.sv tests/cases/formal/sequencer_pass_now.patch tests/formal/unit_netlist.ys
	@mkdir -p $(FORMAL_SEQ)/pass_now
	patch -s -o - rtl/nsp_sequencer.sv tests/cases/formal/sequencer_pass_now.patch > $(FORMAL_SEQ)/pass_now/nsp_sequencer.sv
	yosys -q -l $(FORMAL_SEQ)/mutant_29.log \
	  -p 'read_slang --top nsp_sequencer $(SLANG_FLAGS) $(FORMAL_SEQ)/pass_now/nsp_sequencer.sv; $(UNIT_PASSES); write_json $@'

# ---- Proofs ------------------------------------------------------------------
# sby exits 0 only on PASS, so an undecided proof, a time-out or a missing
# tool fails the target.
mutant-proofs: $(FORMAL_SEQ)/original.json $(FORMAL_SEQ)/mutant_18.json
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_WORK)/sequencer_18 sequencer.sby survivor > $(CURDIR)/$(FORMAL_WORK)/sequencer_18.log 2>&1 || \
	  { tail -20 $(CURDIR)/$(FORMAL_WORK)/sequencer_18.log; echo "mutant 18: not proved"; exit 1; }
	@grep -h 'Proved output\|Property proved\|summary: Elapsed\|DONE' $(FORMAL_WORK)/sequencer_18.log
	@echo "mutant 18: proved equivalent at nsp_sequencer"

# The same check on a mutant that the testbench catches must end in FAIL
# with a counterexample, not in an error.
mutant-proofs-fail: $(FORMAL_SEQ)/original.json $(FORMAL_SEQ)/mutant_29.json
	@if cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_WORK)/sequencer_29 sequencer.sby caught > $(CURDIR)/$(FORMAL_WORK)/sequencer_29.log 2>&1; then \
	  tail -10 $(CURDIR)/$(FORMAL_WORK)/sequencer_29.log; echo "mutant 29: proved, but the testbench catches it"; exit 1; fi
	@grep -q 'DONE (FAIL' $(FORMAL_WORK)/sequencer_29.log || \
	  { tail -20 $(FORMAL_WORK)/sequencer_29.log; echo "mutant 29: failed, but without a counterexample"; exit 1; }
	@grep -h 'was asserted in frame\|Assert failed\|summary: counterexample\|summary: Elapsed\|DONE' $(FORMAL_WORK)/sequencer_29.log
	@echo "mutant 29: the check fails as it should"

# ---- Unit tests on mutated copies --------------------------------------------
# Each bench must pass on the design and fail on its mutant, on the check
# that targets it.
define expect_bench_pass
	@$(1) > $(FORMAL_WORK)/unit_$(2).log 2>&1 || { \
	  tail -15 $(FORMAL_WORK)/unit_$(2).log; echo "$(2): the bench fails on the design"; exit 1; }
	@grep -B 1 '^BENCH PASS' $(FORMAL_WORK)/unit_$(2).log
endef

define expect_bench_fail
	@echo "---- mutant $(1)"
	@if $(2) > $(FORMAL_WORK)/unit_$(1).log 2>&1; then \
	  tail -5 $(FORMAL_WORK)/unit_$(1).log; echo "mutant $(1): the bench passed"; exit 1; fi
	@grep -q -- "$(3)" $(FORMAL_WORK)/unit_$(1).log || { \
	  tail -15 $(FORMAL_WORK)/unit_$(1).log; echo "mutant $(1): the bench failed, but not with \"$(3)\""; exit 1; }
	@grep -m 3 -- "$(3)" $(FORMAL_WORK)/unit_$(1).log
	@echo "mutant $(1): killed by the unit bench"
endef

mutant-tests:
	@mkdir -p $(FORMAL_WORK)/input_90 $(FORMAL_WORK)/scalar_100 $(FORMAL_WORK)/sram_gate_open \
	  $(FORMAL_WORK)/lane_24 $(FORMAL_WORK)/span_107 $(FORMAL_WORK)/span_109
	$(call expect_bench_pass,UNIT_OUT=$(FORMAL_WORK)/input sh tests/unit/run_input.sh,input)
	$(call expect_bench_pass,UNIT_OUT=$(FORMAL_WORK)/scalar sh tests/unit/run_scalar.sh,scalar)
	$(call expect_bench_pass,UNIT_OUT=$(FORMAL_WORK)/sram_clock sh tests/unit/run_sram_clock.sh,sram_clock)
	$(call expect_bench_pass,UNIT_OUT=$(FORMAL_WORK)/span sh tests/unit/run_span.sh,span)
	$(PYTHON) tests/formal/mutate.py 90 rtl/nsp_input.sv $(FORMAL_WORK)/input_90/nsp_input.sv
	$(PYTHON) tests/formal/mutate.py 100 rtl/nsp_scalar.sv $(FORMAL_WORK)/scalar_100/nsp_scalar.sv
	$(call expect_bench_fail,90,UNIT_RTL=$(FORMAL_WORK)/input_90/nsp_input.sv \
	  UNIT_OUT=$(FORMAL_WORK)/input_90 sh tests/unit/run_input.sh,write request while discarding)
	$(call expect_bench_fail,100,UNIT_RTL=$(FORMAL_WORK)/scalar_100/nsp_scalar.sv \
	  UNIT_OUT=$(FORMAL_WORK)/scalar_100 sh tests/unit/run_scalar.sh,idle command changed)
	patch -s -o - rtl/nsp_sram.sv tests/cases/formal/sram_gate_open.patch > $(FORMAL_WORK)/sram_gate_open/nsp_sram.sv
	$(call expect_bench_fail,sram_gate_open,UNIT_RTL=$(FORMAL_WORK)/sram_gate_open/nsp_sram.sv \
	  UNIT_OUT=$(FORMAL_WORK)/sram_gate_open sh tests/unit/run_sram_clock.sh,macro clock edge without an access)
	$(PYTHON) tests/formal/mutate.py 24 rtl/nsp_lane.sv $(FORMAL_WORK)/lane_24/nsp_lane.sv
	$(call expect_bench_fail,24,UNIT_LANE=$(FORMAL_WORK)/lane_24/nsp_lane.sv \
	  UNIT_OUT=$(FORMAL_WORK)/lane_24 sh tests/unit/run_span.sh,pivot sum)
	$(PYTHON) tests/formal/mutate.py 107 rtl/nsp_span.sv $(FORMAL_WORK)/span_107/nsp_span.sv
	$(call expect_bench_fail,107,UNIT_RTL=$(FORMAL_WORK)/span_107/nsp_span.sv \
	  UNIT_OUT=$(FORMAL_WORK)/span_107 sh tests/unit/run_span.sh,scratch entry (0, 0))
	$(PYTHON) tests/formal/mutate.py 109 rtl/nsp_span.sv $(FORMAL_WORK)/span_109/nsp_span.sv
	$(call expect_bench_fail,109,UNIT_RTL=$(FORMAL_WORK)/span_109/nsp_span.sv \
	  UNIT_OUT=$(FORMAL_WORK)/span_109 sh tests/unit/run_span.sh,column 7: pivot sum)
