// ----------------------------------------------------------------------------
// nsp_sram.sv  memory wrapper with registered pins
// ----------------------------------------------------------------------------

module nsp_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         request,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  logic         read_return;
  logic         ram_clk;
  logic         write_clk;
  logic         read_clk;

  // pin registers
  always_ff @(posedge clk) begin
    ram_enable  <= request;
    ram_write   <= request & write;
    read_return <= ram_enable & ~ram_write;
  end

  always_ff @(posedge clk) begin
    if (request)
      ram_address <= address;
  end

  nsp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (request & write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_data <= write_data;
  end

  // macro clock, one rising edge for each access
  nsp_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // macro
  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (ram_read_data)
  );

  // read word register
  nsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_read_data;
  end

endmodule
