#!/bin/sh
# ----------------------------------------------------------------------------
# run_lane.sh  build and run the lane testbench
# ----------------------------------------------------------------------------
# usage: tests/unit/run_lane.sh [--count N] [--seed S]   (from the repository root)
set -e
out=build/datapath/unit/lane
mkdir -p $out
python3 tests/unit/lane_vectors.py $out/vectors.hex "$@"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $out/obj \
  --top-module lane_tb -o lane_tb \
  ${CLOCK_GATE:-rtl/nsp_clock_gate.sv rtl/model/ICGx1_ASAP7_75t_L.sv} rtl/nsp_compressor.sv \
  rtl/nsp_booth_encoder.sv rtl/nsp_booth_rows.sv rtl/nsp_adder.sv rtl/nsp_lane.sv \
  tests/unit/lane_tb.sv > $out/build.log
$out/obj/lane_tb +vectors=$out/vectors.hex | tee $out/run.log
grep "^BENCH " $out/run.log | tail -1 | grep -q "^BENCH PASS$"
