// ----------------------------------------------------------------------------
// nsp_output.sv  weight stream port registers
// ----------------------------------------------------------------------------

module nsp_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [127:0] m_axis_tdata
);

  logic         port_valid;
  logic         port_last;
  logic [127:0] port_data;
  logic         data_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= beat_valid;
      port_last  <= beat_valid & beat_last;
    end
  end

  // The data register is clocked for a beat, once more after the last beat to
  // return to 0, and in reset. It holds 0 whenever the gate is closed.
  nsp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid | port_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst | ~beat_valid)
      port_data <= '0;
    else
      port_data <= beat_data;
  end

  // handshake gated by reset after its register
  assign m_axis_tvalid = port_valid & ~rst;
  assign m_axis_tlast  = port_last;
  assign m_axis_tdata  = port_data;

endmodule
