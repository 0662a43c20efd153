// ----------------------------------------------------------------------------
// sram_clock_tb.sv  memory clock edges against wrapper accesses
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Per-wrapper check, bound into every nsp_sram
// ----------------------------------------------------------------------------

module sram_clock_check (
  input logic clk,
  input logic request,
  input logic macro_clk,
  input logic macro_enable
);

  localparam int MESSAGE_LIMIT = 10;

  string       name;
  int unsigned cycles      = 0;
  int unsigned accesses    = 0;
  int unsigned edges       = 0;
  int unsigned errors      = 0;
  int unsigned window      = 0;
  logic        request_1   = 1'b0;
  logic        request_2   = 1'b0;
  logic        enable_last = 1'b0;
  bit          report_at_final;

  // instance name of the wrapper, the scope above this check
  initial begin
    string path;
    string parts[$];
    int    start;
    path  = $sformatf("%m");
    start = 0;
    for (int index = 0; index <= path.len(); index++)
      if (index == path.len() || path[index] == ".") begin
        parts.push_back(path.substr(start, index - 1));
        start = index + 1;
      end
    name = "unknown";
    foreach (parts[index])
      if (parts[index] == "clock_check" && index > 0) name = parts[index - 1];
    report_at_final = $test$plusargs("sram_clock_final");
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) $display("ERROR cycle %0d: %s: %s", cycles, name, message);
    if (errors == MESSAGE_LIMIT) $display("ERROR cycle %0d: %s: further errors not printed", cycles, name);
  endfunction

  // macro clock edges
  always @(posedge macro_clk) begin
    edges++;
    window++;
    if (clk !== 1'b1) fail("macro clock edge while clk is low");
  end

  // Checks run at the falling clk edge of each cycle, where every input of
  // the wrapper is settled to the value that the next rising edge samples.
  // The window since the last falling edge holds exactly one rising clk edge.
  // A request in cycle t reaches the macro at the edge that starts cycle t+2,
  // so the request seen two falling edges ago is due in this window.
  always @(negedge clk) begin
    bit expected;
    cycles++;
    expected = request_2 === 1'b1;
    if (expected) accesses++;

    if (window > 1)
      fail($sformatf("%0d macro clock edges in one cycle", window));
    if (window != 0 && !expected)
      fail("macro clock edge without an access");
    if (window == 0 && expected)
      fail("access without a macro clock edge");
    if (window != 0 && enable_last !== 1'b1)
      fail("ce_in low at a macro clock edge");

    window      = 0;
    request_2   = request_1;
    request_1   = request;
    enable_last = macro_enable;
  end

  // requests still on their way to the macro
  function automatic int pending();
    return int'(request_1 === 1'b1) + int'(request_2 === 1'b1);
  endfunction

  // A request or edge still open at the end counts as an error, because
  // this report is the only verdict when the top-level testbench runs.
  final begin
    if (report_at_final && (window != 0 || pending() != 0)) begin
      $display("ERROR cycle %0d: %s: run ended with %0d requests and %0d edges unchecked", cycles, name,
               pending(), window);
      errors++;
    end
    if (report_at_final)
      $display("SRAM %-8s accesses %8d  edges %8d  cycles %8d  errors %0d", name, accesses, edges, cycles, errors);
  end

endmodule

bind nsp_sram sram_clock_check clock_check (
  .clk          (clk),
  .request      (request),
  .macro_clk    (u_ram.clk),
  .macro_enable (u_ram.ce_in)
);

// ----------------------------------------------------------------------------
// Top: the whole block on committed subbands
// ----------------------------------------------------------------------------

module sram_clock_tb;

  localparam int BEATS_IN      = 256;
  localparam int BEATS_OUT     = 128;
  localparam int MAX_SUBBANDS  = 64;
  localparam int LATENCY       = 8562;
  localparam int SUBBAND_LIMIT = 10000;

  localparam logic [7:0] ADDRESS_LAMBDA = 8'h04;

  // ---- Run control
  string       case_name  = "workload";
  int          subbands   = 0;
  real         period_ns  = 0.941;
  real         drive_ns   = 0.094;
  real         sample_ns  = 0.847;
  int unsigned cycle      = 0;
  int          errors     = 0;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  // ---- Design under test
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = 16'h0000;
  logic [15:0]  scan_out;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tready;

  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [127:0] m_axis_tdata;

  logic         s_axil_awvalid = 1'b0;
  logic [7:0]   s_axil_awaddr  = 8'h00;
  logic         s_axil_awready;
  logic         s_axil_wvalid  = 1'b0;
  logic [31:0]  s_axil_wdata   = 32'h0;
  logic [3:0]   s_axil_wstrb   = 4'hF;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bready  = 1'b0;
  logic         s_axil_arvalid = 1'b0;
  logic [7:0]   s_axil_araddr  = 8'h00;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [1:0]   s_axil_rresp;
  logic [31:0]  s_axil_rdata;
  logic         s_axil_rready  = 1'b0;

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

  // ---- Clocks
  // reg_clk is clk divided by two, rising on every second clk edge, and both
  // are set in one process so that the shared edge does not race.
  initial begin
    forever begin
      #(period_ns - period_ns / 2.0);
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle++;

  task automatic tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // ---- Vectors
  logic [127:0] input_beats  [0:MAX_SUBBANDS*BEATS_IN-1];
  logic [127:0] output_beats [0:MAX_SUBBANDS*BEATS_OUT-1];
  logic [31:0]  settings     [0:MAX_SUBBANDS-1];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic load_case();
    int    available;
    int    file;
    string prefix;
    prefix = {"tests/cases/", case_name};
    foreach (settings[index]) settings[index] = 32'hFFFF_FFFF;
    file = $fopen({prefix, "_cfg.hex"}, "r");
    if (file == 0) begin
      $display("ERROR: %s_cfg.hex cannot be read", prefix);
      $display("BENCH FAIL");
      $fatal(1, "vectors missing");
    end
    $fclose(file);
    $readmemh({prefix, "_cfg.hex"}, settings);
    $readmemh({prefix, "_in.hex"}, input_beats);
    $readmemh({prefix, "_out.hex"}, output_beats);
    available = 0;
    while (available < MAX_SUBBANDS && settings[available] !== 32'hFFFF_FFFF) available++;
    if (subbands == 0) subbands = available;
    if (subbands > available || available == 0) begin
      $display("ERROR: case %s holds %0d subbands, %0d asked for", case_name, available, subbands);
      $display("BENCH FAIL");
      $fatal(1, "vectors missing");
    end
  endtask

  // ---- AXI4-Lite write
  // Register outputs change only at rising reg_clk edges, so they are read at
  // the falling reg_clk edge before the edge that samples them.
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    @(posedge reg_clk);
    #(drive_ns);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    address_done   = 1'b0;
    data_done      = 1'b0;
    response_done  = 1'b0;
    waited         = 0;
    while (!response_done) begin
      @(negedge reg_clk);
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      if (s_axil_bvalid) response_done = 1'b1;
      @(posedge reg_clk);
      #(drive_ns);
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
      waited++;
      if (waited > 200) begin
        fail($sformatf("write to %h: no response", address));
        finish_run();
      end
    end
    s_axil_bready = 1'b0;
  endtask

  // ---- Input stream
  // LAMBDA of a subband is written while its first beats are sent, long
  // before its last beat can be accepted.
  task automatic send_subband(input int subband);
    int beat;
    fork
      write_register(ADDRESS_LAMBDA, settings[subband]);
    join_none
    beat = 0;
    while (beat < BEATS_IN) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = input_beats[subband*BEATS_IN + beat];
      s_axis_tlast  = beat == BEATS_IN - 1;
      #(sample_ns - drive_ns);
      if (s_axis_tready === 1'b1) beat++;
      tick();
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    wait fork;
  endtask

  // ---- Output stream
  int received_beats = 0;

  initial begin
    forever begin
      tick();
      #(sample_ns - drive_ns);
      if (m_axis_tvalid === 1'b1) begin
        if (received_beats >= subbands * BEATS_OUT) begin
          fail("weight beat beyond the last subband");
        end else begin
          if (m_axis_tdata !== output_beats[received_beats])
            fail($sformatf("weight beat %0d is %h, expected %h", received_beats, m_axis_tdata,
                           output_beats[received_beats]));
          if (m_axis_tlast !== (received_beats % BEATS_OUT == BEATS_OUT - 1))
            fail($sformatf("weight beat %0d has tlast %b", received_beats, m_axis_tlast));
        end
        received_beats++;
      end
    end
  end

  // ---- Report
  int check_errors;

  task automatic report(input string name, input int unsigned accesses, input int unsigned edges,
                        input int unsigned cycles, input int unsigned sram_errors, input int pending);
    $display("SRAM %-8s accesses %8d  edges %8d  cycles %8d  errors %0d", name, accesses, edges, cycles,
             sram_errors);
    check_errors += sram_errors;
    if (pending != 0) begin
      $display("ERROR cycle %0d: %s: %0d requests not yet at the macro when the run ends", cycle, name, pending);
      check_errors++;
    end
  endtask

`define SRAM_REPORT(instance) \
    report(`"instance`", dut.instance.clock_check.accesses, dut.instance.clock_check.edges, \
           dut.instance.clock_check.cycles, dut.instance.clock_check.errors, \
           dut.instance.clock_check.pending());

  task automatic finish_run();
    check_errors = 0;
    `SRAM_REPORT(u_cbuf0)
    `SRAM_REPORT(u_cbuf1)
    `SRAM_REPORT(u_hbuf0)
    `SRAM_REPORT(u_hbuf1)
    `SRAM_REPORT(u_vbuf)
    `SRAM_REPORT(u_pbuf)
    `SRAM_REPORT(u_ubuf)
    $display("run %s: %0d subbands, %0d cycles, %0d weight beats", case_name, subbands, cycle, received_beats);
    if (errors == 0 && check_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d clock errors, %0d other errors", check_errors, errors);
      $fatal(1, "memory clock check failed");
    end
  endtask

  // ---- Main
  initial begin
    int limit;
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("subbands=%d", subbands)) subbands = 0;
    if (subbands < 0 || subbands > MAX_SUBBANDS) begin
      $display("ERROR: +subbands=%0d out of range", subbands);
      $display("BENCH FAIL");
      $fatal(1, "bad arguments");
    end
    load_case();
    $display("run %s: %0d subbands, clk period %0d ps", case_name, subbands, int'(period_ns * 1000.0));

    // reset both domains
    ticks(8);
    #(0.3 * period_ns);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    ticks(8);

    for (int subband = 0; subband < subbands; subband++) send_subband(subband);

    limit = LATENCY + SUBBAND_LIMIT;
    while (received_beats < subbands * BEATS_OUT && limit > 0) begin
      tick();
      limit--;
    end
    if (received_beats != subbands * BEATS_OUT)
      fail($sformatf("%0d weight beats received, %0d expected", received_beats, subbands * BEATS_OUT));

    // let the last requests reach the macros, and end on a falling edge so
    // that every macro clock edge has been checked
    ticks(16);
    @(negedge clk);
    #(drive_ns);
    finish_run();
  end

  // ---- Watchdog
  initial begin
    #(period_ns);
    #(period_ns * (subbands + 2) * SUBBAND_LIMIT);
    fail("watchdog");
    finish_run();
  end

endmodule
