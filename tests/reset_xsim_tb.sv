// ----------------------------------------------------------------------------
// reset_xsim_tb.sv  unknown control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ps/100fs

module reset_xsim_tb;

  localparam real PERIOD = 941.0;

  // Handshake outputs must be known from cycle E2 of their reset and the
  // other outputs from cycle E3, where E1 is the first edge that samples the
  // reset port low.
  localparam int HANDSHAKE_EDGE = 2;
  localparam int DATA_EDGE      = 3;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic [127:0] s_axis_tdata;
  wire          s_axis_tready;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [127:0] m_axis_tdata;
  logic         s_axil_awvalid;
  logic         s_axil_wvalid;
  logic         s_axil_bready;
  logic         s_axil_arvalid;
  logic         s_axil_rready;
  logic [7:0]   s_axil_awaddr;
  logic [7:0]   s_axil_araddr;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire          s_axil_rvalid;
  wire  [1:0]   s_axil_bresp;
  wire  [1:0]   s_axil_rresp;
  wire  [31:0]  s_axil_rdata;

  nsp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_awready (s_axil_awready),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rdata   (s_axil_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // reg_clk turns at every rising edge of clk, so every second clk edge is a
  // reg_clk edge as well.
  int clk_edges;
  int reg_edges;

  initial begin
    clk       = 1'b0;
    reg_clk   = 1'b0;
    clk_edges = 0;
    reg_edges = 0;
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      clk_edges++;
      if (reg_clk)
        reg_edges++;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // No check starts before its reset port has been driven low.
  int core_first = 1 << 30;
  int reg_first  = 1 << 30;
  int samples    = 0;
  int unknowns   = 0;

  task automatic check(input string name, input logic [31:0] value, input logic active);
    if (active) begin
      samples++;
      if ($isunknown(value)) begin
        unknowns++;
        if (unknowns <= 20)
          $display("XSIM FAIL %s is %h at %0.1f ps, clk edge %0d, reg_clk edge %0d", name, value, $realtime,
                   clk_edges, reg_edges);
      end
    end
  endtask

  // Outputs are sampled in the middle of each clk cycle, where no edge of
  // either clock falls.
  always @(negedge clk) begin
    check("s_axis_tready",  32'(s_axis_tready),  clk_edges >= core_first + HANDSHAKE_EDGE - 1);
    check("m_axis_tvalid",  32'(m_axis_tvalid),  clk_edges >= core_first + HANDSHAKE_EDGE - 1);
    check("m_axis_tlast",   32'(m_axis_tlast),   clk_edges >= core_first + DATA_EDGE - 1);
    check("scan_out",       32'(scan_out),       clk_edges >= core_first + HANDSHAKE_EDGE - 1);
    check("s_axil_awready", 32'(s_axil_awready), reg_edges >= reg_first + HANDSHAKE_EDGE - 1);
    check("s_axil_wready",  32'(s_axil_wready),  reg_edges >= reg_first + HANDSHAKE_EDGE - 1);
    check("s_axil_bvalid",  32'(s_axil_bvalid),  reg_edges >= reg_first + HANDSHAKE_EDGE - 1);
    check("s_axil_arready", 32'(s_axil_arready), reg_edges >= reg_first + HANDSHAKE_EDGE - 1);
    check("s_axil_rvalid",  32'(s_axil_rvalid),  reg_edges >= reg_first + HANDSHAKE_EDGE - 1);
    check("s_axil_bresp",   32'(s_axil_bresp),   reg_edges >= reg_first + DATA_EDGE - 1);
    check("s_axil_rresp",   32'(s_axil_rresp),   reg_edges >= reg_first + DATA_EDGE - 1);
  end

  // ==========================================================================
  // Register transfers
  // ==========================================================================

  int errors;

  // Inputs change at the falling edge of reg_clk, and a handshake seen there
  // completes at the next rising edge.
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    int   waited;
    logic address_taken;
    logic data_taken;
    logic response_taken;
    @(negedge reg_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
    s_axil_bready  = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid || s_axil_bready) begin
      if (waited++ > 64) begin
        $display("XSIM FAIL write to 0x%02h got no response", address);
        errors++;
        break;
      end
      address_taken  = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken     = s_axil_wvalid && s_axil_wready === 1'b1;
      response_taken = !s_axil_awvalid && !s_axil_wvalid && s_axil_bvalid === 1'b1;
      if (response_taken && s_axil_bresp !== 2'b00) begin
        $display("XSIM FAIL write to 0x%02h answered %b", address, s_axil_bresp);
        errors++;
      end
      @(negedge reg_clk);
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
      if (response_taken)
        s_axil_bready = 1'b0;
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    int   waited;
    logic address_taken;
    logic response_taken;
    @(negedge reg_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    data = 'x;
    waited = 0;
    while (s_axil_arvalid || s_axil_rready) begin
      if (waited++ > 64) begin
        $display("XSIM FAIL read of 0x%02h got no response", address);
        errors++;
        break;
      end
      address_taken  = s_axil_arvalid && s_axil_arready === 1'b1;
      response_taken = !s_axil_arvalid && s_axil_rvalid === 1'b1;
      if (response_taken) begin
        data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00) begin
          $display("XSIM FAIL read of 0x%02h answered %b", address, s_axil_rresp);
          errors++;
        end
      end
      @(negedge reg_clk);
      if (address_taken)
        s_axil_arvalid = 1'b0;
      if (response_taken)
        s_axil_rready = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int          core_cycles;
  int          reg_cycles;
  int          offset;
  logic [31:0] value;

  // Each reset goes low 100 ps after a rising edge, clear of every sampling
  // window, so the port is sampled low at exactly its stated count of edges.
  task automatic core_reset;
    #100;
    rst_n = 1'b0;
    core_first = clk_edges + 1;
    #(PERIOD * core_cycles);
    rst_n = 1'b1;
  endtask

  task automatic register_reset;
    #100;
    reg_rst_n = 1'b0;
    reg_first = reg_edges + 1;
    #(2.0 * PERIOD * reg_cycles);
    reg_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("reg_cycles=%d", reg_cycles)) begin
      $display("XSIM FAIL reset lengths not given");
      $display("XSIM FAIL");
      $finish;
    end
    if (!$value$plusargs("offset=%d", offset))
      offset = 0;
    if (offset < -5) begin
      $display("XSIM FAIL offset %0d is below -5", offset);
      $display("XSIM FAIL");
      $finish;
    end

    // idle inputs, every register unknown
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axis_tdata   = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_araddr  = '0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    errors         = 0;

    repeat (8) @(posedge clk);

    // The register reset is first sampled at a reg_clk edge, and the core
    // reset offset clk edges later (earlier when negative).
    @(posedge reg_clk);
    fork
      begin
        repeat (4) @(posedge clk);
        register_reset();
      end
      begin
        repeat (5 + offset) @(posedge clk);
        core_reset();
      end
    join
    $display("XSIM rst_n low at %0d clk edges from edge %0d, reg_rst_n low at %0d reg_clk edges from clk edge %0d",
             core_cycles, core_first, reg_cycles, 2 * reg_first - 1);

    // idle after release
    repeat (400) @(posedge clk);

    // one short write and read
    register_write(8'h1c, 32'ha5c3_5a3c);
    register_read(8'h1c, value);
    if (value !== 32'ha5c3_5a3c) begin
      $display("XSIM FAIL SCRATCH read back as %h", value);
      errors++;
    end
    register_read(8'h00, value);
    if (value !== 32'h4e53_5001) begin
      $display("XSIM FAIL ID read as %h", value);
      errors++;
    end

    repeat (200) @(posedge clk);

    $display("XSIM %0d samples checked, %0d unknown, %0d transfer errors", samples, unknowns, errors);
    if (unknowns == 0 && errors == 0 && samples > 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  end

endmodule
