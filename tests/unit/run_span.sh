#!/bin/sh
# ----------------------------------------------------------------------------
# run_span.sh  build and run the span unit testbench
# ----------------------------------------------------------------------------
# usage: tests/unit/run_span.sh   (from the repository root)
# UNIT_RTL and UNIT_OUT replace nsp_span.sv and the output folder, for a
# mutated copy.
set -e
out=${UNIT_OUT:-build/datapath/unit/span}
mkdir -p $out
python3 tests/unit/span_vectors.py $out/ops.hex $out/vectors.hex
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $out/obj \
  --top-module span_tb -o span_tb \
  ${CLOCK_GATE:-rtl/nsp_clock_gate.sv rtl/model/ICGx1_ASAP7_75t_L.sv} rtl/nsp_compressor.sv \
  rtl/nsp_booth_encoder.sv rtl/nsp_booth_rows.sv rtl/nsp_adder.sv ${UNIT_LANE:-rtl/nsp_lane.sv} \
  ${UNIT_RTL:-rtl/nsp_span.sv} tests/unit/span_tb.sv > $out/build.log
$out/obj/span_tb +ops=$out/ops.hex +vectors=$out/vectors.hex | tee $out/run.log
grep "^BENCH " $out/run.log | tail -1 | grep -q "^BENCH PASS$"
