// ----------------------------------------------------------------------------
// nsp_idle_tb.sv  idle trace of nsp for power
// ----------------------------------------------------------------------------

module nsp_idle_tb;

  localparam logic [7:0]  ADDRESS_ID     = 8'h00;
  localparam logic [7:0]  ADDRESS_LAMBDA = 8'h04;
  localparam logic [31:0] ID_VALUE       = 32'h4E53_5001;

  real         high_ns     = 0.470;
  real         low_ns      = 0.471;
  real         drive_ns    = 0.094;
  int          idle_cycles = 4000;
  logic [31:0] lambda      = 32'h025e_8899;
  string       saif_file   = "idle.saif";
  int unsigned cycle       = 0;

  // ---- Clocks and resets -----------------------------------------------------
  // reg_clk toggles on every rising edge of clk, as in the system, so the two
  // clocks are set in one process.
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("lambda=%h", lambda));
    void'($value$plusargs("saif=%s", saif_file));
    forever begin
      #(low_ns);
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      cycle++;
      #(high_ns);
      clk = 1'b0;
    end
  end

  task automatic tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic reg_tick();
    tick();
    while (!reg_clk) tick();
  endtask

  // ---- Design under test -----------------------------------------------------
  logic         s_axil_awvalid = 1'b0;
  logic [7:0]   s_axil_awaddr  = 8'h00;
  logic         s_axil_wvalid  = 1'b0;
  logic [31:0]  s_axil_wdata   = 32'h0;
  logic [3:0]   s_axil_wstrb   = 4'h0;
  logic         s_axil_bready  = 1'b0;
  logic         s_axil_arvalid = 1'b0;
  logic [7:0]   s_axil_araddr  = 8'h00;
  logic         s_axil_rready  = 1'b0;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [1:0]   s_axil_rresp;
  logic [31:0]  s_axil_rdata;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic [15:0]  scan_out;

  nsp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tdata   (128'h0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awready (s_axil_awready),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rready  (s_axil_rready)
  );

  // ---- Register access -------------------------------------------------------
  // Handshakes are judged at the drive instant, where the outputs of the last
  // reg_clk edge are settled and hold until the next one.
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    reg_tick();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    for (int waited = 0; s_axil_awvalid || s_axil_wvalid || s_axil_bready; waited++) begin
      if (waited > 200) begin
        $display("IDLE FAIL: write to %h: no response", address);
        $finish;
      end
      address_taken  = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken     = s_axil_wvalid && s_axil_wready === 1'b1;
      response_taken = s_axil_bready && s_axil_bvalid === 1'b1;
      if (response_taken && s_axil_bresp !== 2'b00) $display("IDLE FAIL: write to %h: response %b", address, s_axil_bresp);
      reg_tick();
      if (address_taken)  s_axil_awvalid = 1'b0;
      if (data_taken)     s_axil_wvalid  = 1'b0;
      if (response_taken) s_axil_bready  = 1'b0;
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit address_taken;
    bit data_taken;
    reg_tick();
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    for (int waited = 0; s_axil_arvalid || s_axil_rready; waited++) begin
      if (waited > 200) begin
        $display("IDLE FAIL: read of %h: no response", address);
        $finish;
      end
      address_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      data_taken    = s_axil_rready && s_axil_rvalid === 1'b1;
      if (data_taken) data = s_axil_rdata;
      reg_tick();
      if (address_taken) s_axil_arvalid = 1'b0;
      if (data_taken)    s_axil_rready  = 1'b0;
    end
  endtask

  // ---- Run -------------------------------------------------------------------
  // Resets and configuration as the workload run starts, then both clocks with
  // no input. Activity is recorded for the idle cycles alone.
  initial begin
    logic [31:0] value;
    repeat (8) tick();
    #(0.3 * (low_ns + high_ns));
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) tick();
    read_register(ADDRESS_ID, value);
    if (value !== ID_VALUE) $display("IDLE FAIL: identifier %h, expected %h", value, ID_VALUE);
    write_register(ADDRESS_LAMBDA, lambda);
    read_register(ADDRESS_LAMBDA, value);
    if (value !== lambda) $display("IDLE FAIL: LAMBDA reads %h, expected %h", value, lambda);
    repeat (20) tick();

    $display("idle from cycle %0d at %0.3f ns for %0d cycles", cycle, $realtime, idle_cycles);
    $dumpfile(saif_file);
    $dumpvars(0, dut);
    repeat (idle_cycles) begin
      tick();
      if (m_axis_tvalid !== 1'b0 || s_axis_tready === 1'bx) $display("IDLE FAIL: cycle %0d: output valid or ready unknown", cycle);
    end
    $display("idle until cycle %0d at %0.3f ns", cycle, $realtime);
    $display("IDLE PASS");
    $finish;
  end

endmodule
