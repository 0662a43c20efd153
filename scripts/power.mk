# ----------------------------------------------------------------------------
# power.mk  power breakdown, memory accesses and idle power
# ----------------------------------------------------------------------------

FLOW_HOME         ?= /opt/orfs/flow
PYTHON            ?= python3
POWER_SIGNOFF     ?= build/signoff/nsp
POWER_NETLIST     ?= build/flow/results/asap7/nsp/base/6_final.v
POWER_SPEF        ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_WORK        ?= build/power
POWER_IDLE_CYCLES ?= 10000
POWER_MACRO_MW    ?= 3.0
POWER_RTL         ?= rtl
POWER_STA         =  sta -no_init -no_splash -threads 4 -exit
POWER_VERILATOR   =  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                     -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -j 4
POWER_GATE_FLAGS  =  --trace-saif --trace-underscore --x-initial unique --output-split 20000 --output-split-cfuncs 1000 \
                     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
POWER_RTL_FILES   =  $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" \
                     | sed 's|rtl/|$(POWER_RTL)/|g')
POWER_MODELS      =  $(POWER_RTL)/model/fakeram7_64x256.sv $(POWER_RTL)/model/ICGx1_ASAP7_75t_L.sv
POWER_GATE        =  $(POWER_WORK)/gate
POWER_NLDM        =  $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: power-groups power-groups-bad sram-access idle-power

# ---- Breakdown of the sign-off power -----------------------------------------
power-groups:
	$(PYTHON) scripts/power_groups.py --power $(POWER_SIGNOFF)/power/instances.tsv \
	  --netlist $(POWER_NETLIST) --report $(POWER_SIGNOFF)/report.json \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --macro-mw $(POWER_MACRO_MW) \
	  --detail sequencer "lane 0" "top level" "memory wrappers" "Gram scratch"

# A truncated table and a table of another netlist must both stop the script.
define power_expect_fail
	@echo "---- $(1)"
	@if $(PYTHON) scripts/power_groups.py --power tests/cases/$(1).tsv --netlist tests/cases/power_small.v \
	  > $(POWER_WORK)/$(1).log 2>&1; then echo "$(1): passed on a bad input"; exit 1; fi
	@grep -q -- "$(2)" $(POWER_WORK)/$(1).log || { cat $(POWER_WORK)/$(1).log; \
	  echo "$(1): failed, but not with \"$(2)\""; exit 1; }
	@grep -- "$(2)" $(POWER_WORK)/$(1).log
	@echo "$(1): fails as it should"
endef

power-groups-bad:
	@mkdir -p $(POWER_WORK)
	$(PYTHON) scripts/power_groups.py --power tests/cases/power_small.tsv --netlist tests/cases/power_small.v \
	  --macro-mw 0 > $(POWER_WORK)/power_small.log
	@grep "result  *PASS" $(POWER_WORK)/power_small.log
	$(call power_expect_fail,power_truncated,4 fields)
	$(call power_expect_fail,power_mismatch,tsv and netlist differ)

# ---- Memory accesses in the workload (RTL) -----------------------------------
# 1.345 pJ on each clock edge of a macro, two edges a cycle at 1.0625 GHz.
sram-access:
	@mkdir -p $(POWER_WORK)/sram
	$(POWER_VERILATOR) --Mdir $(POWER_WORK)/sram/obj --top-module nsp_tb -o bench \
	  $(POWER_MODELS) $(POWER_RTL_FILES) tb/nsp_tb.sv tests/power/sram_access_count.sv \
	  > $(POWER_WORK)/sram/build.log 2>&1 || { tail -20 $(POWER_WORK)/sram/build.log; exit 1; }
	$(POWER_WORK)/sram/obj/bench +test=workload +period_ns=0.941 > $(POWER_WORK)/sram/workload.log
	@grep -q "^BENCH PASS" $(POWER_WORK)/sram/workload.log || { echo "workload run failed"; exit 1; }
	@test $$(grep -c "^SRAM_ACCESS" $(POWER_WORK)/sram/workload.log) -eq 7 || { echo "expected 7 memories"; exit 1; }
	@awk '/^SRAM_ACCESS/ { split($$2, path, "."); cycles = $$4; share = $$6 / cycles; \
	    clock = 1.345 * 2 * 1.0625; saved += clock * (1 - share); \
	    printf "%-8s accesses %7d of %7d cycles (%5.2f%%), clock %.3f mW always, %.3f mW gated\n", \
	      path[3], $$6, cycles, 100 * share, clock, clock * share } \
	  END { printf "clock power saved by clocking each macro only in its access cycles: %.2f mW\n", saved }' \
	  $(POWER_WORK)/sram/workload.log

# ---- Gate-level activity and power --------------------------------------------
# Cell models come from the kit's TT Liberty through Yosys. Yosys skips the
# clock gates, so each one gets the latch model of rtl/model/ICGx1_ASAP7_75t_L.sv
# (that cell itself is taken from there), and the memory its own model.
$(POWER_GATE)/cells.v:
	@mkdir -p $(POWER_GATE)
	@{ for vt in RVT LVT SLVT; do \
	     for group in AO INVBUF OA SIMPLE; do \
	       echo "read_liberty -ignore_miss_func -ignore_miss_dir $$(ls $(POWER_NLDM)/asap7sc7p5t_$${group}_$${vt}_TT_nldm_2*.lib.gz)"; \
	     done; \
	     echo "read_liberty -ignore_miss_func $(POWER_NLDM)/asap7sc7p5t_SEQ_$${vt}_TT_nldm_220123.lib"; \
	   done; echo "write_verilog -noattr $@"; } > $(POWER_GATE)/cells.ys
	yosys -q -l $(POWER_GATE)/cells.log $(POWER_GATE)/cells.ys
	@for cell in $$(grep -ho 'cell (ICG[A-Za-z0-9_]*' $(POWER_NLDM)/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib \
	    | sed 's/cell (//' | sort -u | grep -v '^ICGx1_ASAP7_75t_L$$'); do \
	  printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n  reg enable_latch;\n  always_latch if (!CLK) enable_latch = ENA | SE;\n  assign GCLK = CLK & enable_latch;\nendmodule\n\n' $$cell; \
	done >> $@

idle-power: $(POWER_GATE)/cells.v
	$(POWER_VERILATOR) $(POWER_GATE_FLAGS) --Mdir $(POWER_GATE)/idle_obj --top-module nsp_idle_tb -o idle \
	  $(POWER_GATE)/cells.v $(POWER_MODELS) $(POWER_NETLIST) tests/power/nsp_idle_tb.sv \
	  > $(POWER_GATE)/idle_build.log 2>&1 || { tail -20 $(POWER_GATE)/idle_build.log; exit 1; }
	$(POWER_GATE)/idle_obj/idle +idle_cycles=$(POWER_IDLE_CYCLES) +saif=$(POWER_GATE)/idle.saif \
	  > $(POWER_GATE)/idle_run.log 2>&1
	@grep -q "^IDLE PASS" $(POWER_GATE)/idle_run.log && ! grep -q "IDLE FAIL\|%Error" $(POWER_GATE)/idle_run.log \
	  || { tail -20 $(POWER_GATE)/idle_run.log; echo "idle run failed"; exit 1; }
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_GATE)/idle.saif \
	  POWER_SCOPE=nsp_idle_tb/dut POWER_LABEL=idle POWER_MACRO_MW=$(POWER_MACRO_MW) FLOW_HOME=$(FLOW_HOME) \
	  POWER_TSV=$(POWER_GATE)/idle_instances.tsv \
	  $(POWER_STA) scripts/idle_power.tcl > $(POWER_GATE)/idle_power.log 2>&1 \
	  || { tail -20 $(POWER_GATE)/idle_power.log; exit 1; }
	@sed -n '/^idle: pins/p; /^Group/,/^Total/p; /^idle:$$/,/^POWER_RESULT/p' $(POWER_GATE)/idle_power.log
	$(PYTHON) scripts/power_groups.py --power $(POWER_GATE)/idle_instances.tsv --netlist $(POWER_NETLIST) \
	  --macro-mw $(POWER_MACRO_MW) --detail sequencer "top level" > $(POWER_GATE)/idle_groups.txt
	@sed -n '/^Power by unit/,/^$$/p' $(POWER_GATE)/idle_groups.txt
