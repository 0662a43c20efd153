// ----------------------------------------------------------------------------
// scan_shift_tb.sv  shift patterns through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int PERIOD = 5000;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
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

  `include "scan_shift_chains.svh"

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each segment outlasts the longest chain, and chain c is fed c cycles late,
  // so a segment is out of every chain before the next one matters.
  localparam int SEGMENT = LONGEST + CHAINS + 8;
  localparam int CYCLES  = 7 * SEGMENT + CHAINS;
  localparam int WALKING = 4 * SEGMENT;

  function automatic logic pattern(input int index);
    int segment;
    int offset;
    if (index < 0)
      return 1'b0;
    segment = index / SEGMENT;
    offset  = index % SEGMENT;
    case (segment)
      1:       return 1'b1;
      2:       return offset[0];
      4:       return offset == 0;
      5:       return offset != 0;
      default: return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // both scan clocks, rising edges coincident
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2);
      clk     = 1'b0;
      reg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  int   mismatches  [CHAINS];
  int   first_error [CHAINS];
  int   measured    [CHAINS];
  logic gate_zero   [GATES + 1];
  int   gates_zero;
  logic expected;
  logic observed;
  logic failed;

  initial begin
    load_chains();

    // shift mode, function idle
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;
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

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]  = 0;
      first_error[chain] = -1;
      measured[chain]    = -1;
    end
    for (int gate = 0; gate <= GATES; gate++)
      gate_zero[gate] = 1'b0;

    // Outputs are sampled and inputs changed at the falling edge, so the bit
    // driven at cycle n is at scan_out in cycle n plus the chain length.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (cycle >= chain_length[chain]) begin
          expected = pattern(cycle - chain_length[chain] - chain) ^ chain_parity[chain];
          if (observed !== expected) begin
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
            mismatches[chain]++;
          end
        end
        if (cycle > WALKING + chain && cycle <= WALKING + SEGMENT + chain && measured[chain] < 0
            && (observed ^ chain_parity[chain]) === 1'b1)
          measured[chain] = cycle - WALKING - chain;
        scan_in[chain] = pattern(cycle - chain);
      end
      if (cycle >= SEGMENT) begin
        for (int gate = 0; gate < GATES; gate++) begin
          if (gate_enable[gate] === 1'b0)
            gate_zero[gate] = 1'b1;
        end
      end
    end

    // ---- Results -------------------------------------------------------------
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d measured %0d mismatches %0d first %0d", chain, chain_length[chain],
               measured[chain], mismatches[chain], first_error[chain]);
      if (mismatches[chain] != 0 || measured[chain] != chain_length[chain])
        failed = 1'b1;
    end
    gates_zero = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_zero[gate])
        gates_zero++;
      else
        $display("GATE %0d enable never 0", gate);
    end
    $display("GATES %0d enable 0 in %0d", GATES, gates_zero);
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
