// ----------------------------------------------------------------------------
// nsp_reset_sync.sv  two-stage reset synchronizer
// ----------------------------------------------------------------------------

module nsp_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;

  // Both stages are plain flip-flops, so assertion and release both take two
  // edges. The stages hold the port level, and a 0 means reset.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_port_n;
    sync_stage2 <= sync_stage1;
  end

  // shift mode bypass
  assign rst = test_mode ? ~rst_port_n : ~sync_stage2;

endmodule
