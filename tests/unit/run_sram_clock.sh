#!/bin/sh
# ----------------------------------------------------------------------------
# run_sram_clock.sh  build and run the memory clock testbench
# ----------------------------------------------------------------------------
# usage: tests/unit/run_sram_clock.sh [+case=NAME] [+subbands=N]   (from the repository root)
#        tests/unit/run_sram_clock.sh --bench [+test=NAME]
# --bench runs the same checks inside the top-level testbench (default
# +test=workload) instead of its own driver.
# UNIT_RTL and UNIT_OUT replace nsp_sram.sv and the output folder, for a
# mutated copy.
set -e
out=${UNIT_OUT:-build/datapath/unit/sram_clock}
top=sram_clock_tb
bench=
if [ "$1" = "--bench" ]; then
  shift
  top=nsp_tb
  bench=tb/nsp_tb.sv
  out=$out/bench
  [ $# -gt 0 ] || set -- +test=workload
fi
mkdir -p $out
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --Mdir $out/obj \
  --top-module $top -o $top \
  rtl/model/ICGx1_ASAP7_75t_L.sv rtl/model/fakeram7_64x256.sv \
  rtl/nsp_clock_gate.sv rtl/nsp_reset_sync.sv rtl/nsp_adder.sv rtl/nsp_compressor.sv \
  rtl/nsp_booth_encoder.sv rtl/nsp_booth_rows.sv ${UNIT_RTL:-rtl/nsp_sram.sv} rtl/nsp_input.sv \
  rtl/nsp_output.sv rtl/nsp_regs.sv rtl/nsp_scalar.sv rtl/nsp_lane.sv rtl/nsp_gram.sv \
  rtl/nsp_sequencer.sv rtl/nsp_span.sv rtl/nsp.sv $bench tests/unit/sram_clock_tb.sv > $out/build.log 2>&1
if [ -z "$bench" ]; then
  $out/obj/$top "$@" | tee $out/run.log
  grep "^BENCH " $out/run.log | tail -1 | grep -q "^BENCH PASS$"
  exit
fi

# top-level testbench: its own verdict, then the seven memory summaries
$out/obj/$top +sram_clock_final "$@" | tee $out/run.log
grep -q "^BENCH PASS$" $out/run.log
[ "$(grep -c '^SRAM .* errors 0$' $out/run.log)" -eq 7 ]
