{
  "top": "nsp",
  "files": [
    "rtl/nsp_clock_gate.sv",
    "rtl/nsp_reset_sync.sv",
    "rtl/nsp_adder.sv",
    "rtl/nsp_compressor.sv",
    "rtl/nsp_booth_encoder.sv",
    "rtl/nsp_booth_rows.sv",
    "rtl/nsp_sram.sv",
    "rtl/nsp_input.sv",
    "rtl/nsp_output.sv",
    "rtl/nsp_regs.sv",
    "rtl/nsp_scalar.sv",
    "rtl/nsp_lane.sv",
    "rtl/nsp_gram.sv",
    "rtl/nsp_sequencer.sv",
    "rtl/nsp_span.sv",
    "rtl/nsp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "reg_clk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nsp_tb",
    "files": ["tb/nsp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=7",
      "+test=reset_command",
      "+test=first_access",
      "+test=reset_edge +seed=3",
      "+test=registers",
      "+test=framing",
      "+test=edge_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nsp_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/nsp_func.sdc"]},
  "goal": {"figure": "bench_subband_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
