// ----------------------------------------------------------------------------
// nsp_tb.sv  self-checking top-level testbench of nsp
// ----------------------------------------------------------------------------

module nsp_tb;

  // --------------------------------------------------------------------------
  // Specification figures
  // --------------------------------------------------------------------------

  localparam int          LATENCY            = 8562;
  localparam int          START_INTERVAL     = 8691;
  localparam int          BUSY_START         = 2;
  localparam int          BUSY_CYCLES        = 8687;
  localparam logic [25:0] LAMBDA_RESET       = 26'd0;
  localparam logic [31:0] ID_VALUE           = 32'h4E53_5001;
  localparam int          CORE_RESET_CYCLES  = 3;
  localparam int          REG_RESET_CYCLES   = 2;
  localparam int          SUBBAND_LIMIT      = 10000;

  localparam int BEATS_IN     = 256;
  localparam int BEATS_OUT    = 128;
  localparam int MAX_SUBBANDS = 64;

  localparam logic [7:0] ADDRESS_ID           = 8'h00;
  localparam logic [7:0] ADDRESS_LAMBDA       = 8'h04;
  localparam logic [7:0] ADDRESS_COMMAND      = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h0C;
  localparam logic [7:0] ADDRESS_SUBBANDS     = 8'h10;
  localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h14;
  localparam logic [7:0] ADDRESS_LATENCY      = 8'h18;
  localparam logic [7:0] ADDRESS_SCRATCH      = 8'h1C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Run control and clocks
  // --------------------------------------------------------------------------

  string       test_name = "";
  int          seed      = 1;
  real         period_ns = 0.941;
  real         high_ns   = 0.470;
  real         low_ns    = 0.471;
  real         drive_ns  = 0.094;
  real         sample_ns = 0.847;
  int unsigned cycle     = 0;
  int unsigned cycle_limit = 100000;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  // reg_clk toggles on every rising edge of clk, so its rising edges are the
  // odd clk edges. Both clocks are set in one process, because two processes
  // would race at the shared edge.
  task automatic run_clocks();
    forever begin
      #(low_ns);
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  function automatic bit reg_edge(input int unsigned edge_number);
    return edge_number[0];
  endfunction

  task automatic tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // returns in the first clk cycle of a reg_clk cycle
  task automatic reg_tick();
    tick();
    while (!reg_edge(cycle)) tick();
  endtask

  task automatic reg_ticks(input int count);
    repeat (count) reg_tick();
  endtask

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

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
  logic [3:0]   s_axil_wstrb   = 4'h0;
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

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  // Bit 128 (bit 32 of a setting) marks a line that no file filled.
  logic [128:0] input_beats  [0:MAX_SUBBANDS*BEATS_IN-1];
  logic [128:0] output_beats [0:MAX_SUBBANDS*BEATS_OUT-1];
  logic [32:0]  settings     [0:MAX_SUBBANDS-1];
  int           loaded_subbands = 0;

  // Loads one case behind those already loaded and returns its first index.
  task automatic load_case(input string name, output int first, output int count);
    string prefix;
    prefix = {"tests/cases/", name};
    first = loaded_subbands;
    count = 0;
    for (int index = first; index < MAX_SUBBANDS; index++) begin
      settings[index] = {1'b1, 32'h0};
      for (int beat = 0; beat < BEATS_IN; beat++) input_beats[index*BEATS_IN + beat] = {1'b1, 128'h0};
      for (int beat = 0; beat < BEATS_OUT; beat++) output_beats[index*BEATS_OUT + beat] = {1'b1, 128'h0};
    end
    $readmemh({prefix, "_cfg.hex"}, settings, first);
    while (first + count < MAX_SUBBANDS && !settings[first + count][32]) count++;
    if (count == 0) begin
      fail($sformatf("case %s: no LAMBDA setting read from %s_cfg.hex", name, prefix));
      finish_run();
    end
    $readmemh({prefix, "_in.hex"}, input_beats, first * BEATS_IN);
    $readmemh({prefix, "_out.hex"}, output_beats, first * BEATS_OUT);
    for (int index = first; index < first + count; index++) begin
      for (int beat = 0; beat < BEATS_IN; beat++)
        if (input_beats[index*BEATS_IN + beat][128])
          fail($sformatf("case %s: input beat %0d of subband %0d missing", name, beat, index - first));
      for (int beat = 0; beat < BEATS_OUT; beat++)
        if (output_beats[index*BEATS_OUT + beat][128])
          fail($sformatf("case %s: output beat %0d of subband %0d missing", name, beat, index - first));
    end
    if (error_count != 0) finish_run();
    loaded_subbands = first + count;
    $display("case %s: %0d subbands loaded as %0d to %0d", name, count, first, first + count - 1);
  endtask

  function automatic logic [25:0] setting_of(input int subband);
    return settings[subband][25:0];
  endfunction

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int error_count = 0;
  int error_limit = 10;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) finish_run();
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("run %s: %0d cycles, %0d subbands checked", test_name, cycle, checked_subbands);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Reset model
  // --------------------------------------------------------------------------

  // Each synchronizer is modelled as two flip-flops: port sampled at edge n
  // gives the internal reset in the cycle after edge n+1.
  bit core_sync_first  = 1'b1;
  bit core_sync_second = 1'b1;
  bit core_port_next   = 1'b1;
  bit core_in_reset    = 1'b0;
  bit core_was_reset   = 1'b0;
  bit core_armed       = 1'b0;
  int core_reset_start = -1000;
  int core_reset_end   = -1000;
  int core_first_edge  = -1000;

  bit reg_sync_first   = 1'b1;
  bit reg_sync_second  = 1'b1;
  bit reg_in_reset     = 1'b0;
  bit reg_armed        = 1'b0;
  int reg_reset_count  = 0;
  int reg_reset_end    = -1000;
  int reg_first_edge   = -1000;
  int reg_data_unknown = -1000;

  // --------------------------------------------------------------------------
  // Input framing model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    bit           last;
    int           subband;
    int           beat;
    int           gap;
  } beat_t;

  beat_t source_queue[$];
  bit    source_enable    = 1'b0;
  bit    source_stop      = 1'b0;
  bit    source_hold_last = 1'b0;
  bit    source_offering  = 1'b0;
  bit    source_gap_loaded = 1'b0;
  int    source_gap_left  = 0;
  int    offered_subband  = -1;
  int    offered_beat     = -1;

  bit stream_accepted      = 1'b0;
  int stream_accept_edge   = -1;
  int accepted_beats       = 0;

  int frame_count   = 0;
  bit frame_discard = 1'b0;
  bit frame_whole   = 1'b0;
  int frame_subband = -1;
  int frame_errors_expected_total = 0;

  int  last_start_edge   = -1000000;
  int  completed_subbands = 0;
  int  start_edges[$];

  // --------------------------------------------------------------------------
  // Output stream model
  // --------------------------------------------------------------------------

  typedef struct {
    int first_cycle;
    int subband;
    bit check_data;
    int start_edge;
  } burst_t;

  burst_t        burst_queue[$];
  bit            burst_active   = 1'b0;
  burst_t        burst_current;
  int            burst_beat     = 0;
  logic [127:0]  output_previous_data = '0;
  logic          output_previous_last = 1'b0;
  int            checked_subbands   = 0;
  int            unchecked_subbands = 0;
  int            discarded_subbands = 0;
  bit            allow_unchecked    = 1'b0;
  int            first_beat_cycles[$];
  int            pending_lambda_edge = -1;

  // --------------------------------------------------------------------------
  // Counter and register model
  // --------------------------------------------------------------------------

  int model_subbands          = 0;
  int model_frame_errors      = 0;
  bit counters_alternate      = 1'b0;
  int alternate_subbands      = 0;
  int alternate_frame_errors  = 0;
  int frame_error_events[int];
  int clear_events[int];

  logic [25:0] model_lambda  = LAMBDA_RESET;
  logic [31:0] model_scratch = 32'h0;
  int          lambda_unsure_from  = -1000;
  int          lambda_unsure_until = -1000;
  int          command_edge        = -1000;
  int          command_unsure_from = 1000000000;

  bit          axi_aw_full    = 1'b0;
  bit          axi_w_full     = 1'b0;
  bit          axi_b_valid    = 1'b0;
  bit          axi_ar_busy    = 1'b0;
  bit          axi_r_valid    = 1'b0;
  bit          axi_aw_doomed  = 1'b0;
  bit          axi_w_doomed   = 1'b0;
  logic [7:0]  axi_aw_address = 8'h0;
  logic [7:0]  axi_ar_address = 8'h0;
  logic [31:0] axi_w_data     = 32'h0;
  logic [3:0]  axi_w_strobe   = 4'h0;
  logic [1:0]  axi_b_response = 2'b00;
  logic [1:0]  axi_r_response = 2'b00;
  logic [31:0] axi_r_data     = 32'h0;
  logic [31:0] axi_r_alternate = 32'h0;
  bit          axi_r_alternate_valid = 1'b0;
  bit          axi_r_counter  = 1'b0;
  logic [31:0] axi_r_care     = 32'hFFFF_FFFF;

  // handshakes at the last reg_clk edge, for the master
  bit          aw_done_flag   = 1'b0;
  bit          w_done_flag    = 1'b0;
  bit          b_done_flag    = 1'b0;
  bit          ar_done_flag   = 1'b0;
  bit          r_done_flag    = 1'b0;
  logic [31:0] r_done_data    = 32'h0;
  logic [1:0]  r_done_response = 2'b00;
  logic [1:0]  b_done_response = 2'b00;
  int          aw_done_edge   = -1;
  int          w_done_edge    = -1;
  int          ar_done_edge   = -1;

  // Engine cycle 0 is two cycles after the edge that took the last beat, and
  // the engine is busy for BUSY_CYCLES cycles. A result of 2 marks a cycle
  // that is not judged.
  localparam int BUSY_MARGIN = 0;

  function automatic int busy_expected(input int at_cycle);
    int busy_first;
    int busy_last;
    if (last_start_edge < 0) return 0;
    busy_first = last_start_edge + BUSY_START;
    busy_last  = busy_first + BUSY_CYCLES - 1;
    if (at_cycle < busy_first - BUSY_MARGIN) return 0;
    if (at_cycle < busy_first + BUSY_MARGIN) return 2;
    if (at_cycle <= busy_last - BUSY_MARGIN) return 1;
    if (at_cycle <= busy_last + BUSY_MARGIN) return 2;
    return 0;
  endfunction

  function automatic bit command_unsure(input int at_cycle);
    return at_cycle >= command_unsure_from && (core_in_reset || at_cycle <= core_reset_end + 8);
  endfunction

  // value of a register in the current cycle, as a read whose rvalid rises
  // at the next edge returns it
  function automatic void register_value(input logic [7:0] address, output logic [31:0] value,
                                         output logic [31:0] alternate, output bit alternate_valid,
                                         output logic [31:0] care, output logic [1:0] response,
                                         output bit counter);
    logic [7:0] offset;
    int         busy;
    offset          = {address[7:2], 2'b00};
    value           = 32'h0;
    alternate       = 32'h0;
    alternate_valid = 1'b0;
    care            = 32'hFFFF_FFFF;
    response        = OKAY;
    counter         = 1'b0;
    if (unmapped(address)) begin
      response = SLVERR;
    end else begin
      case (offset)
        ADDRESS_ID:      value = ID_VALUE;
        ADDRESS_LAMBDA:  value = {6'b0, model_lambda};
        ADDRESS_COMMAND: begin
          value = {31'b0, (int'(cycle) >= command_edge && int'(cycle) <= command_edge + 1)};
          if (command_unsure(cycle)) care[0] = 1'b0;
        end
        ADDRESS_STATUS: begin
          busy = busy_expected(cycle);
          value = {31'b0, busy == 1};
          if (busy == 2) care[0] = 1'b0;
        end
        ADDRESS_SUBBANDS: begin
          value           = {16'b0, model_subbands[15:0]};
          alternate       = {16'b0, alternate_subbands[15:0]};
          alternate_valid = counters_alternate;
          counter         = 1'b1;
        end
        ADDRESS_FRAME_ERRORS: begin
          value           = {16'b0, model_frame_errors[15:0]};
          alternate       = {16'b0, alternate_frame_errors[15:0]};
          alternate_valid = counters_alternate;
          counter         = 1'b1;
        end
        ADDRESS_LATENCY: value = LATENCY;
        default:         value = model_scratch;
      endcase
    end
  endfunction

  function automatic bit unmapped(input logic [7:0] address);
    return address >= 8'h20 || address[1:0] != 2'b00;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane]) merged[8*lane +: 8] = new_value[8*lane +: 8];
    return merged;
  endfunction

  // Register write at reg_clk edge write_edge. The unsure flag marks a write
  // that the interface datasheet neither performs nor discards for certain.
  function automatic void register_write(input int write_edge, input bit unsure);
    logic [7:0]  offset;
    logic [31:0] merged;
    offset = {axi_aw_address[7:2], 2'b00};
    if (unmapped(axi_aw_address)) return;
    case (offset)
      ADDRESS_LAMBDA: begin
        merged = merge_bytes({6'b0, model_lambda}, axi_w_data, axi_w_strobe);
        model_lambda = merged[25:0];
      end
      ADDRESS_COMMAND: begin
        if (axi_w_strobe[0] && axi_w_data[0]) begin
          if (unsure) begin
            counters_alternate     = 1'b1;
            alternate_subbands     = model_subbands;
            alternate_frame_errors = model_frame_errors;
            clear_events[write_edge + 1] = 2;
          end else if (command_unsure(write_edge - 1)
                       || !(write_edge - 1 >= command_edge && write_edge - 1 <= command_edge + 1)) begin
            command_edge = write_edge;
            clear_events[write_edge + 1] = 1;
            if (core_in_reset || write_edge <= core_reset_end + 2) command_unsure_from = write_edge;
          end
        end
      end
      ADDRESS_SCRATCH: model_scratch = merge_bytes(model_scratch, axi_w_data, axi_w_strobe);
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  // Runs late in every clk cycle, after the outputs of the last edge have
  // settled and before the next edge samples the inputs.
  function automatic void sample_cycle();
    int          n;
    int          tready_rule;
    logic [127:0] expected_data;
    bit          expected_last;
    bit          expected_valid;
    bit          transfer;
    int          edge_next;
    bit          continuation_agrees;
    n         = int'(cycle);
    edge_next = n + 1;

    if (n > int'(cycle_limit)) begin
      fail($sformatf("watchdog: run %s passed its limit of %0d cycles", test_name, cycle_limit));
      finish_run();
    end

    // core reset of this cycle
    core_sync_second = core_sync_first;
    core_sync_first  = core_port_next;
    core_was_reset   = core_in_reset;
    core_in_reset    = !core_sync_second;
    continuation_agrees = burst_data_continues();
    if (core_in_reset && !core_was_reset) begin
      core_reset_start = n;
      core_reset_end   = 1000000000;
      discarded_subbands += burst_queue.size() + (burst_active ? 1 : 0);
      burst_queue.delete();
      burst_active    = 1'b0;
      frame_count     = 0;
      frame_discard   = 1'b0;
      last_start_edge = -1000000;
      pending_lambda_edge = -1;
      if (command_edge >= n - 8) command_unsure_from = command_edge;
    end
    if (!core_in_reset && core_was_reset) begin
      core_reset_end  = n - 1;
      core_first_edge = n + 1;
      if (!core_armed) $display("core domain judged from cycle %0d", n);
      core_armed = 1'b1;
    end

    // output stream of this cycle
    expected_valid = 1'b0;
    expected_last  = 1'b0;
    expected_data  = '0;
    if (!core_in_reset) begin
      if (!burst_active && burst_queue.size() != 0) begin
        if (burst_queue[0].first_cycle == n) begin
          burst_current = burst_queue.pop_front();
          burst_active  = 1'b1;
          burst_beat    = 0;
          first_beat_cycles.push_back(n);
        end else if (burst_queue[0].first_cycle < n) begin
          fail($sformatf("subband started at edge %0d: no first weight beat at cycle %0d",
                         burst_queue[0].start_edge, burst_queue[0].first_cycle));
          void'(burst_queue.pop_front());
        end
      end
      if (burst_active) begin
        expected_valid = 1'b1;
        expected_last  = burst_beat == BEATS_OUT - 1;
        if (burst_current.check_data)
          expected_data = output_beats[burst_current.subband*BEATS_OUT + burst_beat][127:0];
      end
    end
    if (core_armed || core_was_reset) begin
      if (core_in_reset) begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not 0 during the core reset");
        if (!(n == core_reset_start && core_armed)) begin
          if (m_axis_tdata !== '0 || m_axis_tlast !== 1'b0)
            fail($sformatf("m_axis_tdata or m_axis_tlast not 0 in reset cycle %0d after E2", n - core_reset_start));
        end else if (!(m_axis_tdata === output_previous_data && m_axis_tlast === output_previous_last)
                     && !continuation_agrees) begin
          fail("m_axis_tdata and m_axis_tlast in the first reset cycle carry neither the previous beat nor the next one");
        end
      end else if (m_axis_tvalid !== expected_valid) begin
        if (expected_valid)
          fail($sformatf("weight beat %0d of subband %0d missing (last beat accepted at edge %0d)",
                         burst_beat, burst_current.subband, burst_current.start_edge));
        else
          fail("m_axis_tvalid is 1 with no weight beat due");
        if (!expected_valid && burst_queue.size() != 0)
          $display("  next burst due at cycle %0d", burst_queue[0].first_cycle);
      end else if (m_axis_tlast !== expected_last) begin
        fail($sformatf("m_axis_tlast is %b on weight beat %0d", m_axis_tlast, burst_beat));
      end else if (expected_valid && burst_current.check_data && m_axis_tdata !== expected_data) begin
        fail($sformatf("subband %0d beat %0d: weights %h, expected %h", burst_current.subband, burst_beat,
                       m_axis_tdata, expected_data));
      end else if (!expected_valid && m_axis_tdata !== '0) begin
        fail("m_axis_tdata is not 0 while m_axis_tvalid is 0");
      end
    end
    output_previous_data = m_axis_tdata;
    output_previous_last = m_axis_tlast;

    // counters at this edge
    if (core_was_reset) begin
      model_subbands         = 0;
      model_frame_errors     = 0;
      counters_alternate     = 1'b0;
      alternate_subbands     = 0;
      alternate_frame_errors = 0;
    end else begin
      if (clear_events.exists(n)) begin
        if (clear_events[n] == 2) begin
          alternate_subbands     = 0;
          alternate_frame_errors = 0;
        end else begin
          model_subbands         = 0;
          model_frame_errors     = 0;
          alternate_subbands     = 0;
          alternate_frame_errors = 0;
        end
      end
      if (frame_error_events.exists(n)) begin
        model_frame_errors     = saturate(model_frame_errors + frame_error_events[n]);
        alternate_frame_errors = saturate(alternate_frame_errors + frame_error_events[n]);
      end
      if (expected_valid && expected_last) begin
        model_subbands     = (model_subbands + 1) % 65536;
        alternate_subbands = (alternate_subbands + 1) % 65536;
      end
    end
    if (clear_events.exists(n)) clear_events.delete(n);
    if (frame_error_events.exists(n)) frame_error_events.delete(n);

    // end of a burst
    if (burst_active && burst_beat == BEATS_OUT - 1) begin
      burst_active = 1'b0;
      if (burst_current.check_data) checked_subbands++;
    end else if (burst_active) begin
      burst_beat++;
    end

    // register interface outputs of this cycle
    check_register_outputs(n);

    // input stream: ready in this cycle, transfer at the next edge
    tready_rule = 1;
    if (core_in_reset) tready_rule = 0;
    else if (!frame_discard && frame_count == BEATS_IN - 1) tready_rule = (edge_next >= last_start_edge + START_INTERVAL) ? 1 : 0;
    if (core_armed && s_axis_tready !== tready_rule[0]) begin
      if (core_in_reset) fail("s_axis_tready is 1 during the core reset");
      else if (tready_rule == 1 && frame_count == BEATS_IN - 1)
        fail($sformatf("s_axis_tready is 0 for beat 256 although the engine can start (last start at edge %0d)",
                       last_start_edge));
      else if (tready_rule == 1)
        fail($sformatf("s_axis_tready is 0 before beat %0d, which is never held back", frame_count + 1));
      else
        fail($sformatf("s_axis_tready is 1 for beat 256 while the engine is busy (last start at edge %0d)", last_start_edge));
    end
    transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    stream_accepted    = transfer;
    stream_accept_edge = edge_next;
    if (transfer && core_armed) begin
      accepted_beats++;
      if (rst_n === 1'b1 && !core_in_reset) accept_beat(edge_next);
    end

    // reset ports as the next edge samples them
    core_port_next = rst_n;
    if (reg_edge(edge_next)) register_edge(edge_next);

    // LAMBDA as captured for a subband completed at this edge
    if (pending_lambda_edge == n) finish_lambda(n);
  endfunction

  function automatic int saturate(input int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // the beat that would have been sent in this cycle had the reset not come
  function automatic bit burst_data_continues();
    if (burst_active)
      return (!burst_current.check_data
              || m_axis_tdata === output_beats[burst_current.subband*BEATS_OUT + burst_beat][127:0])
             && m_axis_tlast === (burst_beat == BEATS_OUT - 1);
    if (burst_queue.size() != 0 && burst_queue[0].first_cycle == int'(cycle))
      return (!burst_queue[0].check_data || m_axis_tdata === output_beats[burst_queue[0].subband*BEATS_OUT][127:0])
             && m_axis_tlast === 1'b0;
    return m_axis_tdata === '0 && m_axis_tlast === 1'b0;
  endfunction

  function automatic void accept_beat(input int at_edge);
    int beat_number;
    beat_number = frame_count + 1;
    if (frame_discard) begin
      if (s_axis_tlast) begin
        frame_discard = 1'b0;
        frame_count   = 0;
      end
      return;
    end
    if (frame_count == 0) begin
      frame_subband = offered_subband;
      frame_whole   = offered_subband >= 0 && offered_beat == 0;
    end else begin
      frame_whole = frame_whole && offered_subband == frame_subband && offered_beat == frame_count;
    end
    if (s_axis_tlast && beat_number == BEATS_IN) begin
      complete_subband(at_edge);
      frame_count = 0;
    end else if (s_axis_tlast) begin
      add_frame_error(at_edge + 2);
      frame_count = 0;
    end else if (beat_number == BEATS_IN) begin
      add_frame_error(at_edge + 2);
      frame_discard = 1'b1;
      frame_count   = 0;
    end else begin
      frame_count++;
    end
  endfunction

  function automatic void add_frame_error(input int count_edge);
    frame_errors_expected_total++;
    if (frame_error_events.exists(count_edge)) frame_error_events[count_edge]++;
    else frame_error_events[count_edge] = 1;
  endfunction

  function automatic void complete_subband(input int at_edge);
    burst_t burst;
    burst.first_cycle = at_edge + LATENCY;
    burst.subband     = frame_whole ? frame_subband : -1;
    burst.check_data  = frame_whole;
    burst.start_edge  = at_edge;
    burst_queue.push_back(burst);
    last_start_edge = at_edge;
    start_edges.push_back(at_edge);
    completed_subbands++;
    pending_lambda_edge = at_edge;
  endfunction

  // The subband completed at edge c uses every LAMBDA write whose bvalid rose
  // at or before edge c+1, which model_lambda holds once edge c+1 is applied.
  function automatic void finish_lambda(input int at_edge);
    int last;
    pending_lambda_edge = -1;
    if (burst_queue.size() == 0) return;
    last = burst_queue.size() - 1;
    if (burst_queue[last].start_edge != at_edge || !burst_queue[last].check_data) begin
      if (burst_queue[last].start_edge == at_edge && !allow_unchecked)
        fail($sformatf("subband completed at edge %0d is not one whole subband of the vectors", at_edge));
      if (burst_queue[last].start_edge == at_edge) unchecked_subbands++;
      return;
    end
    if (at_edge + 1 >= lambda_unsure_from && at_edge + 1 <= lambda_unsure_until) begin
      burst_queue[last].check_data = 1'b0;
      unchecked_subbands++;
      $display("note: subband %0d completed next to a register reset, weights not compared", burst_queue[last].subband);
    end else if (model_lambda != setting_of(burst_queue[last].subband)) begin
      burst_queue[last].check_data = 1'b0;
      unchecked_subbands++;
      if (!allow_unchecked)
        fail($sformatf("subband %0d completed with LAMBDA %h, its vectors need %h", burst_queue[last].subband,
                       model_lambda, setting_of(burst_queue[last].subband)));
    end
  endfunction

  // AXI4-Lite slave model, stepped before every reg_clk edge
  function automatic void register_edge(input int at_edge);
    bit port_low;
    bit second_low;
    bit reset_now;
    bit effect;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit ar_handshake;
    bit r_handshake;
    port_low   = reg_rst_n !== 1'b1;
    second_low = port_low && !reg_sync_first && !reg_in_reset;
    reset_now  = reg_in_reset;

    aw_handshake = s_axil_awvalid && s_axil_awready === 1'b1;
    w_handshake  = s_axil_wvalid && s_axil_wready === 1'b1;
    b_handshake  = s_axil_bready && s_axil_bvalid === 1'b1;
    ar_handshake = s_axil_arvalid && s_axil_arready === 1'b1;
    r_handshake  = s_axil_rready && s_axil_rvalid === 1'b1;
    aw_done_flag = aw_handshake;
    w_done_flag  = w_handshake;
    b_done_flag  = b_handshake;
    ar_done_flag = ar_handshake;
    r_done_flag  = r_handshake;
    if (aw_handshake) aw_done_edge = at_edge;
    if (w_handshake)  w_done_edge  = at_edge;
    if (ar_handshake) ar_done_edge = at_edge;
    r_done_data     = s_axil_rdata;
    r_done_response = s_axil_rresp;
    b_done_response = s_axil_bresp;

    if (reset_now) begin
      axi_aw_full    = 1'b0;
      axi_w_full     = 1'b0;
      axi_b_valid    = 1'b0;
      axi_ar_busy    = 1'b0;
      axi_r_valid    = 1'b0;
      axi_b_response = OKAY;
      axi_r_response = OKAY;
      axi_r_data     = 32'h0;
      axi_r_alternate_valid = 1'b0;
      axi_r_care     = 32'hFFFF_FFFF;
      model_lambda   = LAMBDA_RESET;
      model_scratch  = 32'h0;
      command_edge   = -1000;
    end else if (reg_armed || second_low) begin
      effect = axi_aw_full && axi_w_full && !axi_b_valid;
      if (axi_ar_busy && !axi_r_valid && !second_low) begin
        axi_r_valid = 1'b1;
        register_value(axi_ar_address, axi_r_data, axi_r_alternate, axi_r_alternate_valid, axi_r_care,
                       axi_r_response, axi_r_counter);
      end
      if (effect && second_low && (axi_aw_doomed || axi_w_doomed)) begin
        // taken at E1, so discarded
        effect      = 1'b0;
        axi_aw_full = 1'b0;
        axi_w_full  = 1'b0;
      end
      if (effect) begin
        register_write(at_edge, second_low);
        if (axi_aw_address[7:2] == ADDRESS_LAMBDA[7:2] && !second_low) begin
          lambda_unsure_from  = -1000;
          lambda_unsure_until = -1000;
        end
        axi_b_valid    = !second_low;
        axi_b_response = unmapped(axi_aw_address) ? SLVERR : OKAY;
        axi_aw_full    = 1'b0;
        axi_w_full     = 1'b0;
      end
      if (b_handshake) axi_b_valid = 1'b0;
      if (r_handshake) begin
        axi_r_valid = 1'b0;
        axi_ar_busy = 1'b0;
      end
      if (aw_handshake) begin
        axi_aw_full    = 1'b1;
        axi_aw_address = s_axil_awaddr;
        axi_aw_doomed  = port_low;
      end
      if (w_handshake) begin
        axi_w_full   = 1'b1;
        axi_w_data   = s_axil_wdata;
        axi_w_strobe = s_axil_wstrb;
        axi_w_doomed = port_low;
      end
      if (ar_handshake) begin
        axi_ar_busy    = 1'b1;
        axi_ar_address = s_axil_araddr;
      end
    end

    // synchronizer
    reg_sync_second = reg_sync_first;
    reg_sync_first  = !port_low;
    reg_in_reset    = !reg_sync_second;
    if (reg_in_reset && !reset_now) begin
      reg_reset_count++;
      reg_reset_end    = 1000000000;
      reg_data_unknown = at_edge;
      lambda_unsure_from  = at_edge;
      lambda_unsure_until = at_edge + 3;
      axi_aw_full = 1'b0;
      axi_w_full  = 1'b0;
      axi_b_valid = 1'b0;
      axi_ar_busy = 1'b0;
      axi_r_valid = 1'b0;
    end
    if (!reg_in_reset && reset_now) begin
      reg_reset_end  = at_edge - 1;
      reg_first_edge = at_edge + 2;
      if (!reg_armed) $display("register domain judged from cycle %0d", at_edge);
      reg_armed = 1'b1;
    end
  endfunction

  function automatic void check_register_outputs(input int n);
    bit ready_aw;
    bit ready_w;
    bit ready_ar;
    bit data_known;
    bit agrees;
    if (!reg_armed && !(reg_in_reset && reg_reset_count > 0)) return;
    ready_aw = !reg_in_reset && !axi_aw_full;
    ready_w  = !reg_in_reset && !axi_w_full;
    ready_ar = !reg_in_reset && !axi_ar_busy;
    if (s_axil_awready !== ready_aw) fail($sformatf("s_axil_awready is %b, expected %b", s_axil_awready, ready_aw));
    if (s_axil_wready !== ready_w)   fail($sformatf("s_axil_wready is %b, expected %b", s_axil_wready, ready_w));
    if (s_axil_arready !== ready_ar) fail($sformatf("s_axil_arready is %b, expected %b", s_axil_arready, ready_ar));
    if (s_axil_bvalid !== (!reg_in_reset && axi_b_valid))
      fail($sformatf("s_axil_bvalid is %b, expected %b", s_axil_bvalid, !reg_in_reset && axi_b_valid));
    if (s_axil_rvalid !== (!reg_in_reset && axi_r_valid))
      fail($sformatf("s_axil_rvalid is %b, expected %b", s_axil_rvalid, !reg_in_reset && axi_r_valid));
    data_known = !(n == reg_data_unknown || n == reg_data_unknown + 1);
    if (!data_known) return;
    if (s_axil_bresp !== axi_b_response)
      fail($sformatf("s_axil_bresp is %b, expected %b", s_axil_bresp, axi_b_response));
    if (s_axil_rresp !== axi_r_response)
      fail($sformatf("s_axil_rresp is %b, expected %b", s_axil_rresp, axi_r_response));
    agrees = (s_axil_rdata & axi_r_care) === (axi_r_data & axi_r_care);
    if (!agrees && axi_r_alternate_valid && (s_axil_rdata & axi_r_care) === (axi_r_alternate & axi_r_care)) begin
      agrees = 1'b1;
      axi_r_data = axi_r_alternate;
      if (axi_r_counter && counters_alternate) begin
        model_subbands     = alternate_subbands;
        model_frame_errors = alternate_frame_errors;
      end
      counters_alternate    = 1'b0;
      axi_r_alternate_valid = 1'b0;
    end else if (agrees && axi_r_alternate_valid && axi_r_counter && s_axil_rvalid === 1'b1
                 && (axi_r_data & axi_r_care) !== (axi_r_alternate & axi_r_care)) begin
      counters_alternate    = 1'b0;
      axi_r_alternate_valid = 1'b0;
    end
    if (!agrees)
      fail($sformatf("s_axil_rdata is %h, expected %h (register %h)", s_axil_rdata, axi_r_data & axi_r_care,
                     axi_ar_address));
    axi_r_data = (s_axil_rdata & ~axi_r_care) | (axi_r_data & axi_r_care);
    axi_r_care = 32'hFFFF_FFFF;
  endfunction

  // --------------------------------------------------------------------------
  // Stream source
  // --------------------------------------------------------------------------

  bit lambda_gate = 1'b1;

  function automatic bit lambda_ready(input int subband);
    if (subband < 0 || !lambda_gate) return 1'b1;
    return model_lambda == setting_of(subband) && !reg_in_reset;
  endfunction

  task automatic run_source();
    forever begin
      tick();
      if (stream_accepted && stream_accept_edge == int'(cycle) && source_offering) begin
        void'(source_queue.pop_front());
        source_offering = 1'b0;
      end
      if (!source_enable) continue;
      if (!source_offering && source_queue.size() != 0 && !source_stop) begin
        if (!source_gap_loaded) begin
          source_gap_left   = source_queue[0].gap;
          source_gap_loaded = 1'b1;
        end
        if (source_gap_left > 0) begin
          source_gap_left--;
        end else if (source_queue[0].beat == BEATS_IN - 1 && (source_hold_last || !lambda_ready(source_queue[0].subband))) begin
          // wait for the hold or the LAMBDA write to clear
        end else begin
          source_offering   = 1'b1;
          source_gap_loaded = 1'b0;
        end
      end
      if (source_offering) begin
        s_axis_tvalid   = 1'b1;
        s_axis_tdata    = source_queue[0].data;
        s_axis_tlast    = source_queue[0].last;
        offered_subband = source_queue[0].subband;
        offered_beat    = source_queue[0].beat;
      end else begin
        s_axis_tvalid   = 1'b0;
        s_axis_tdata    = {$urandom, $urandom, $urandom, $urandom};
        s_axis_tlast    = $urandom_range(0, 1);
        offered_subband = -1;
        offered_beat    = -1;
      end
    end
  endtask

  function automatic void queue_subband(input int subband, input int gap, input bit keep_last);
    beat_t beat;
    for (int index = 0; index < BEATS_IN; index++) begin
      beat.data    = input_beats[subband*BEATS_IN + index][127:0];
      beat.last    = index == BEATS_IN - 1 ? keep_last : 1'b0;
      beat.subband = subband;
      beat.beat    = index;
      beat.gap     = index == 0 ? gap : 0;
      source_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_filler(input int count, input bit last_at_end, input int gap);
    beat_t beat;
    for (int index = 0; index < count; index++) begin
      beat.data    = {$urandom, $urandom, $urandom, $urandom};
      beat.last    = index == count - 1 ? last_at_end : 1'b0;
      beat.subband = -1;
      beat.beat    = -1;
      beat.gap     = index == 0 ? gap : 0;
      source_queue.push_back(beat);
    end
  endfunction

  function automatic bit source_idle();
    return source_queue.size() == 0 && !source_offering;
  endfunction

  function automatic bit outputs_idle();
    return burst_queue.size() == 0 && !burst_active && pending_lambda_edge < 0;
  endfunction

  task automatic wait_source_idle(input int limit);
    int waited;
    waited = 0;
    while (!source_idle()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("input stream not taken within %0d cycles (%0d beats left)", limit, source_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_all_done(input int limit);
    int waited;
    waited = 0;
    while (!source_idle() || !outputs_idle()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("subbands not finished within %0d cycles (%0d beats, %0d bursts left)", limit,
                       source_queue.size(), burst_queue.size()));
        finish_run();
      end
    end
  endtask

  // index of the next subband whose last beat the source will send
  function automatic int next_subband_due();
    for (int index = 0; index < source_queue.size(); index++)
      if (source_queue[index].beat == BEATS_IN - 1 && source_queue[index].subband >= 0)
        return source_queue[index].subband;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  bit write_lock = 1'b0;
  bit read_lock  = 1'b0;
  bit lambda_feed = 1'b0;

  // Each wait counts reg_clk cycles before the valid or ready is raised. The
  // done flag is 0 when a register reset ended the transfer.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int aw_wait, input int w_wait, input int b_wait,
                            output logic [1:0] response, output bit done);
    bit aw_sent;
    bit w_sent;
    bit b_seen;
    int waited;
    int b_waited;
    int resets;
    while (write_lock) reg_tick();
    write_lock = 1'b1;
    if (!reg_edge(cycle)) reg_tick();
    resets   = reg_reset_count;
    aw_sent  = 1'b0;
    w_sent   = 1'b0;
    b_seen   = 1'b0;
    waited   = 0;
    b_waited = 0;
    done     = 1'b0;
    response = 2'bxx;
    forever begin
      s_axil_awvalid = !aw_sent && waited >= aw_wait;
      s_axil_awaddr  = address;
      s_axil_wvalid  = !w_sent && waited >= w_wait;
      s_axil_wdata   = data;
      s_axil_wstrb   = strobe;
      if (s_axil_bvalid === 1'b1) b_seen = 1'b1;
      s_axil_bready  = b_seen && b_waited >= b_wait;
      if (b_seen) b_waited++;
      reg_tick();
      waited++;
      if (aw_done_flag) aw_sent = 1'b1;
      if (w_done_flag)  w_sent  = 1'b1;
      if (b_done_flag) begin
        response = b_done_response;
        done     = 1'b1;
        break;
      end
      if (reg_reset_count != resets || reg_in_reset) break;
      if (waited > 200) begin
        fail($sformatf("write to %h: no response within 200 reg_clk cycles", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    write_lock     = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, input int ar_wait, input int r_wait,
                           output logic [31:0] data, output logic [1:0] response, output bit done);
    bit ar_sent;
    bit r_seen;
    int waited;
    int r_waited;
    int resets;
    while (read_lock) reg_tick();
    read_lock = 1'b1;
    if (!reg_edge(cycle)) reg_tick();
    resets   = reg_reset_count;
    ar_sent  = 1'b0;
    r_seen   = 1'b0;
    waited   = 0;
    r_waited = 0;
    done     = 1'b0;
    data     = 32'hxxxx_xxxx;
    response = 2'bxx;
    forever begin
      s_axil_arvalid = !ar_sent && waited >= ar_wait;
      s_axil_araddr  = address;
      if (s_axil_rvalid === 1'b1) r_seen = 1'b1;
      s_axil_rready  = r_seen && r_waited >= r_wait;
      if (r_seen) r_waited++;
      reg_tick();
      waited++;
      if (ar_done_flag) ar_sent = 1'b1;
      if (r_done_flag) begin
        data     = r_done_data;
        response = r_done_response;
        done     = 1'b1;
        break;
      end
      if (reg_reset_count != resets || reg_in_reset) break;
      if (waited > 200) begin
        fail($sformatf("read of %h: no response within 200 reg_clk cycles", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    read_lock      = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         done;
    axil_write(address, data, 4'hF, 0, 0, 0, response, done);
    if (!done) fail($sformatf("write to %h got no response", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    axil_read(address, 0, 0, data, response, done);
    if (!done) fail($sformatf("read of %h got no response", address));
  endtask

  // the model already compares every read; this also names the expected value
  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // writes LAMBDA for the next subband to be completed once the previous one
  // has been accepted
  task automatic run_lambda_feed();
    int target;
    forever begin
      reg_tick();
      if (!lambda_feed || reg_in_reset || write_lock) continue;
      target = next_subband_due();
      if (target >= 0 && model_lambda != setting_of(target)) write_register(ADDRESS_LAMBDA, {6'b0, setting_of(target)});
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset pulses
  // --------------------------------------------------------------------------

  // Each pulse starts at the given fraction of the clk cycle after the next
  // edge and lasts the minimum length, so it never changes near an edge.
  task automatic core_reset_pulse(input real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    reg_rst_n = 1'b0;
    #(2 * REG_RESET_CYCLES * period_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    #((2 * REG_RESET_CYCLES - CORE_RESET_CYCLES) * period_ns);
    reg_rst_n = 1'b1;
  endtask

  function automatic real random_fraction();
    return 0.15 + 0.7 * real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  task automatic wait_core_ready();
    while (core_in_reset || rst_n !== 1'b1 || int'(cycle) < core_reset_end + 1) tick();
  endtask

  task automatic wait_reg_ready();
    while (reg_in_reset || reg_rst_n !== 1'b1 || int'(cycle) < reg_reset_end + 2) tick();
    if (!reg_edge(cycle)) reg_tick();
  endtask

  task automatic start_with_resets();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    ticks(2 * REG_RESET_CYCLES + 4);
    #(0.3 * period_ns);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    tick();
    wait_core_ready();
    wait_reg_ready();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------


  // returns just after the drive instant of the given cycle, so that a change
  // made now is seen by the source and the master at the next drive instant
  task automatic at_cycle(input int target);
    if (int'(cycle) > target) fail($sformatf("bench: cycle %0d already passed", target));
    while (int'(cycle) < target) tick();
    #(0.05 * period_ns);
  endtask

  task automatic core_reset_at(input int first_low_edge, input real fraction);
    at_cycle(first_low_edge - 1);
    #((fraction - 0.15) * period_ns);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_at(input int first_low_cycle, input real fraction);
    at_cycle(first_low_cycle - 1);
    #((fraction - 0.15) * period_ns);
    reg_rst_n = 1'b0;
    #(2 * REG_RESET_CYCLES * period_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_engine_idle();
    while (!outputs_idle() || int'(cycle) + 1 < last_start_edge + START_INTERVAL) tick();
  endtask

  task automatic set_limit(input int subbands, input int extra);
    cycle_limit = cycle + subbands * SUBBAND_LIMIT + LATENCY + extra;
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    int          errors_before;
    errors_before = error_count;
    read_register(ADDRESS_SUBBANDS, value);
    read_register(ADDRESS_FRAME_ERRORS, value);
    read_register(ADDRESS_STATUS, value);
    read_register(ADDRESS_COMMAND, value);
    if (error_count != errors_before) $display("  while checking %s", what);
  endtask

  task automatic expect_checked(input int count);
    if (checked_subbands != count)
      fail($sformatf("%0d subbands compared, %0d expected", checked_subbands, count));
  endtask

  task automatic frame_error_beats(input int count);
    for (int index = 0; index < count; index++) queue_filler(1, 1'b1, 1);
    wait_source_idle(2000);
    ticks(4);
  endtask

  function automatic int next_reg_cycle(input int after);
    return after[0] ? after : after + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  bit poll_registers = 1'b0;

  task automatic run_poller();
    logic [31:0] value;
    while (poll_registers) begin
      reg_ticks(1000);
      if (!poll_registers) break;
      read_register(ADDRESS_STATUS, value);
      read_register(ADDRESS_SUBBANDS, value);
    end
  endtask

  task automatic run_workload();
    int first;
    int count;
    int interval;
    int largest;
    load_case("workload", first, count);
    start_with_resets();
    set_limit(count, 20000);
    read_expect(ADDRESS_ID, ID_VALUE, "identifier");
    read_expect(ADDRESS_LATENCY, LATENCY, "latency");
    lambda_feed   = 1'b1;
    source_enable = 1'b1;
    for (int index = 0; index < count; index++) queue_subband(first + index, 0, 1'b1);
    poll_registers = 1'b1;
    fork
      run_poller();
    join_none
    wait_all_done(count * SUBBAND_LIMIT + LATENCY + 1000);
    poll_registers = 1'b0;
    ticks(4);
    check_counters("the end of the workload");
    expect_checked(count);

    largest = 0;
    for (int index = 1; index < first_beat_cycles.size(); index++) begin
      interval = first_beat_cycles[index] - first_beat_cycles[index - 1];
      if (interval > largest) largest = interval;
    end
    if (first_beat_cycles.size() != count) fail($sformatf("%0d bursts seen for %0d subbands", first_beat_cycles.size(), count));
    $display("subbands %0d, first weight beats %0d to %0d", count, first_beat_cycles[0], first_beat_cycles[count - 1]);
    $display("FIGURE subband_cycles %0d", largest);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_core
  // --------------------------------------------------------------------------

  task automatic core_reset_now(input string where);
    $display("core reset %s at cycle %0d", where, cycle);
    core_reset_pulse(random_fraction());
    wait_core_ready();
  endtask

  task automatic run_reset_core();
    int          first;
    int          count;
    logic [31:0] scratch;
    int          started;
    load_case("workload", first, count);
    start_with_resets();
    set_limit(8, 40000);
    scratch = $urandom;
    write_register(ADDRESS_SCRATCH, scratch);
    lambda_feed   = 1'b1;
    source_enable = 1'b1;
    for (int index = 0; index < 8; index++) queue_subband(first + index, 0, 1'b1);

    // input only, with nothing computing
    while (accepted_beats < 100 + $urandom_range(0, 50)) tick();
    core_reset_now("during the input of the first subband");
    check_counters("after a reset during input");
    read_expect(ADDRESS_SCRATCH, scratch, "SCRATCH kept through the core reset");

    // in the middle of an output burst
    while (!burst_active) tick();
    ticks($urandom_range(10, 100));
    core_reset_now("during an output burst");
    check_counters("after a reset during output");

    // in the middle of a computation, with the input half way
    while (checked_subbands == 0) tick();
    started = completed_subbands;
    while (completed_subbands == started) tick();
    ticks($urandom_range(1000, 3000));
    core_reset_now("during a computation");
    check_counters("after a reset during computation");
    read_expect(ADDRESS_LAMBDA, {6'b0, model_lambda}, "LAMBDA kept through the core reset");
    read_expect(ADDRESS_SCRATCH, scratch, "SCRATCH kept through the core reset");

    wait_all_done(8 * SUBBAND_LIMIT + LATENCY);
    ticks(4);
    check_counters("the end");
    if (checked_subbands < 3) fail($sformatf("only %0d subbands compared after the resets", checked_subbands));
    if (discarded_subbands < 2) fail($sformatf("only %0d subbands were in flight at the resets", discarded_subbands));
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_reg
  // --------------------------------------------------------------------------

  task automatic reg_reset_during(input string what, input int delay);
    $display("register reset %s at cycle %0d", what, cycle);
    reg_ticks(delay);
    reg_reset_pulse(random_fraction());
    wait_reg_ready();
  endtask

  task automatic check_register_reset(input string what);
    read_expect(ADDRESS_LAMBDA, {6'b0, LAMBDA_RESET}, what);
    read_expect(ADDRESS_COMMAND, 32'h0, what);
    read_expect(ADDRESS_SCRATCH, 32'h0, what);
    check_counters(what);
  endtask

  task automatic run_reset_reg();
    int          first;
    int          count;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    load_case("workload", first, count);
    start_with_resets();
    set_limit(3, 20000);
    lambda_feed   = 1'b1;
    source_enable = 1'b1;
    for (int index = 0; index < 3; index++) queue_subband(first + index, 0, 1'b1);
    while (completed_subbands == 0) tick();
    source_hold_last = 1'b1;
    lambda_feed      = 1'b0;
    ticks(50);

    // write with its data still to come
    write_register(ADDRESS_SCRATCH, $urandom);
    fork
      axil_write(ADDRESS_LAMBDA, $urandom, 4'hF, 0, 6, 0, response, done);
      reg_reset_during("with a write address taken and its data pending", 3);
    join
    check_register_reset("after a register reset during a write");

    // read response held back
    write_register(ADDRESS_SCRATCH, $urandom);
    fork
      axil_read(ADDRESS_SCRATCH, 0, 8, value, response, done);
      reg_reset_during("with a read response pending", 3);
    join
    check_register_reset("after a register reset during a read");

    // write response held back, read and write together
    write_register(ADDRESS_SCRATCH, $urandom);
    fork
      axil_write(ADDRESS_SCRATCH, $urandom, 4'hF, 0, 0, 8, response, done);
      axil_read(ADDRESS_LAMBDA, 1, 6, value, response, done);
      reg_reset_during("with a write response pending", 3);
    join
    check_register_reset("after a register reset during a write response");

    lambda_feed      = 1'b1;
    source_hold_last = 1'b0;
    wait_all_done(3 * SUBBAND_LIMIT + LATENCY);
    ticks(4);
    check_counters("the end");
    expect_checked(3);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_both
  // --------------------------------------------------------------------------

  bit random_traffic = 1'b0;

  // drives every input at random, without regard to the protocols, so that
  // the block reaches an arbitrary state
  task automatic run_random_traffic();
    while (random_traffic) begin
      tick();
      if (!random_traffic) break;
      s_axis_tvalid = $urandom_range(0, 3) != 0;
      s_axis_tlast  = $urandom_range(0, 15) == 0;
      s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
      if (reg_edge(cycle)) begin
        s_axil_awvalid = $urandom_range(0, 1);
        s_axil_awaddr  = $urandom;
        s_axil_wvalid  = $urandom_range(0, 1);
        s_axil_wdata   = $urandom;
        s_axil_wstrb   = $urandom;
        s_axil_bready  = $urandom_range(0, 1);
        s_axil_arvalid = $urandom_range(0, 1);
        s_axil_araddr  = $urandom;
        s_axil_rready  = $urandom_range(0, 1);
      end
    end
    s_axis_tvalid  = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  task automatic both_reset_after_random(input int cycles);
    random_traffic = 1'b1;
    fork
      run_random_traffic();
    join_none
    ticks(cycles);
    $display("both resets at cycle %0d after %0d cycles of random traffic", cycle, cycles);
    fork
      both_reset_pulse(random_fraction());
    join_none
    tick();
    random_traffic = 1'b0;
    ticks(2);
    wait_core_ready();
    wait_reg_ready();
  endtask

  task automatic check_all_reset(input string what);
    read_expect(ADDRESS_ID, ID_VALUE, what);
    read_expect(ADDRESS_LAMBDA, {6'b0, LAMBDA_RESET}, what);
    read_expect(ADDRESS_COMMAND, 32'h0, what);
    read_expect(ADDRESS_STATUS, 32'h0, what);
    read_expect(ADDRESS_SUBBANDS, 32'h0, what);
    read_expect(ADDRESS_FRAME_ERRORS, 32'h0, what);
    read_expect(ADDRESS_LATENCY, LATENCY, what);
    read_expect(ADDRESS_SCRATCH, 32'h0, what);
  endtask

  task automatic run_reset_both();
    int first;
    int count;
    load_case("workload", first, count);
    set_limit(4, 20000);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    both_reset_after_random($urandom_range(200, 1200));
    check_all_reset("after both resets from the start state");
    lambda_feed   = 1'b1;
    source_enable = 1'b1;
    queue_subband(first, 0, 1'b1);
    queue_subband(first + 1, 0, 1'b1);
    wait_all_done(2 * SUBBAND_LIMIT + LATENCY);

    source_enable = 1'b0;
    lambda_feed   = 1'b0;
    both_reset_after_random($urandom_range(200, 1200));
    check_all_reset("after both resets from random traffic");
    lambda_feed   = 1'b1;
    source_enable = 1'b1;
    queue_subband(first + 2, 0, 1'b1);
    wait_all_done(SUBBAND_LIMIT + LATENCY);
    ticks(4);
    check_counters("the end");
    expect_checked(3);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_command
  // --------------------------------------------------------------------------

  // A CLEAR write starts at cycle base, so its address and data are taken at
  // edge base+2 and it takes effect at edge base+4; the reset is first
  // sampled low at base+2+offset.
  task automatic command_trial(input bit core_domain, input int offset);
    int         base;
    logic [1:0] response;
    bit         done;
    string      domain;
    frame_error_beats(2);
    base = next_reg_cycle(int'(cycle) + 12);
    domain = core_domain ? "core" : "register";
    $display("CLEAR with the %s reset first sampled low %0d cycles after the write address", domain, offset);
    fork
      begin
        at_cycle(base);
        axil_write(ADDRESS_COMMAND, 32'h1, 4'hF, 0, 0, 0, response, done);
        if (done && response !== OKAY) fail("CLEAR answered with an error");
      end
      begin
        if (core_domain) core_reset_at(base + 2 + offset, random_fraction());
        else reg_reset_at(base + 2 + offset, random_fraction());
      end
    join
    ticks(2);
    wait_core_ready();
    wait_reg_ready();
    check_counters("after the reset");

    // no command appears late, and a new one is taken
    frame_error_beats(1);
    ticks(20);
    check_counters("after a frame error that follows the reset");
    write_register(ADDRESS_COMMAND, 32'h1);
    reg_ticks(3);
    check_counters("after a second CLEAR");
    read_expect(ADDRESS_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a CLEAR");
  endtask

  task automatic run_reset_command();
    set_limit(0, 40000);
    start_with_resets();
    source_enable = 1'b1;
    for (int offset = -4; offset <= 8; offset++) command_trial(1'b1, offset);
    for (int offset = -4; offset <= 8; offset++) command_trial(1'b0, offset);
  endtask

  // --------------------------------------------------------------------------
  // Run: first_access
  // --------------------------------------------------------------------------

  // offers the next queued beat through a core reset and checks that it is
  // taken at R3
  task automatic beat_at_core_release(input bit both);
    int accepted_before;
    source_stop = 1'b1;
    ticks(2);
    fork
      if (both) both_reset_pulse(random_fraction());
      else core_reset_pulse(random_fraction());
    join_none
    tick();
    while (!core_in_reset) tick();
    source_stop = 1'b0;
    accepted_before = accepted_beats;
    while (accepted_beats == accepted_before) tick();
    if (stream_accept_edge != core_first_edge)
      fail($sformatf("first beat after the core reset taken at edge %0d, R3 is %0d", stream_accept_edge, core_first_edge));
  endtask

  // holds a write and a read to one register through a register reset, and
  // checks that both are taken at R3 and the read returns the reset value
  task automatic access_at_reg_release(input logic [7:0] write_address, input logic [31:0] data,
                                       input logic [7:0] read_address, input bit both);
    bit aw_seen;
    bit w_seen;
    bit ar_seen;
    bit b_seen;
    bit r_seen;
    int limit;
    while (write_lock || read_lock) reg_tick();
    write_lock = 1'b1;
    read_lock  = 1'b1;
    fork
      if (both) both_reset_pulse(random_fraction());
      else reg_reset_pulse(random_fraction());
    join_none
    tick();
    while (!reg_in_reset) tick();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = write_address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = read_address;
    s_axil_bready  = 1'b1;
    s_axil_rready  = 1'b1;
    aw_seen = 1'b0;
    w_seen  = 1'b0;
    ar_seen = 1'b0;
    b_seen  = 1'b0;
    r_seen  = 1'b0;
    limit   = 0;
    while (!(b_seen && r_seen) && limit < 100) begin
      reg_tick();
      limit++;
      if (aw_done_flag) begin
        aw_seen = 1'b1;
        s_axil_awvalid = 1'b0;
        if (aw_done_edge != reg_first_edge)
          fail($sformatf("write address after the register reset taken at edge %0d, R3 is %0d", aw_done_edge, reg_first_edge));
      end
      if (w_done_flag) begin
        w_seen = 1'b1;
        s_axil_wvalid = 1'b0;
        if (w_done_edge != reg_first_edge)
          fail($sformatf("write data after the register reset taken at edge %0d, R3 is %0d", w_done_edge, reg_first_edge));
      end
      if (ar_done_flag) begin
        ar_seen = 1'b1;
        s_axil_arvalid = 1'b0;
        if (ar_done_edge != reg_first_edge)
          fail($sformatf("read address after the register reset taken at edge %0d, R3 is %0d", ar_done_edge, reg_first_edge));
      end
      if (b_done_flag) b_seen = 1'b1;
      if (r_done_flag) begin
        r_seen = 1'b1;
        if (write_address == read_address && r_done_data !== 32'h0)
          fail($sformatf("read at R3 of the register written at R3 returned %h, not the reset value", r_done_data));
      end
    end
    if (!(b_seen && r_seen)) fail("accesses held through the register reset got no responses");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
    write_lock = 1'b0;
    read_lock  = 1'b0;
  endtask

  task automatic run_first_access();
    int          first;
    int          count;
    logic [31:0] data;
    load_case("workload", first, count);
    start_with_resets();
    set_limit(3, 30000);
    source_enable = 1'b1;
    lambda_feed   = 1'b1;

    // core reset: a beat and an access at R3
    frame_error_beats(2);
    queue_filler(1, 1'b1, 0);
    fork
      beat_at_core_release(1'b0);
      begin
        while (!core_in_reset) tick();
        wait_core_ready();
        fork
          read_register(ADDRESS_FRAME_ERRORS, data);
          write_register(ADDRESS_COMMAND, 32'h1);
        join
      end
    join
    ticks(10);
    check_counters("after a CLEAR in the first cycle after the core reset");

    // core reset: the first beat of a subband at R3
    queue_subband(first, 0, 1'b1);
    beat_at_core_release(1'b0);
    wait_all_done(SUBBAND_LIMIT + LATENCY);

    // register reset: a write and a read of SCRATCH at R3
    frame_error_beats(3);
    access_at_reg_release(ADDRESS_SCRATCH, 32'h5A5A_A5A5, ADDRESS_SCRATCH, 1'b0);
    read_expect(ADDRESS_SCRATCH, 32'h5A5A_A5A5, "SCRATCH written at R3");

    // register reset: CLEAR and a read of FRAME_ERRORS at R3
    access_at_reg_release(ADDRESS_COMMAND, 32'h1, ADDRESS_FRAME_ERRORS, 1'b0);
    reg_ticks(2);
    read_expect(ADDRESS_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a CLEAR at R3");
    check_register_reset_after_clear();

    // both resets: the first beat of a subband and an access at R3
    queue_subband(first + 1, 0, 1'b1);
    fork
      beat_at_core_release(1'b1);
      access_at_reg_release(ADDRESS_SCRATCH, 32'h1234_5678, ADDRESS_LAMBDA, 1'b1);
    join
    read_expect(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH written at R3 after both resets");
    wait_all_done(SUBBAND_LIMIT + LATENCY);
    ticks(4);
    check_counters("the end");
    expect_checked(2);
  endtask

  task automatic check_register_reset_after_clear();
    read_expect(ADDRESS_COMMAND, 32'h0, "COMMAND after the CLEAR at R3");
    read_expect(ADDRESS_LAMBDA, {6'b0, LAMBDA_RESET}, "LAMBDA after the register reset");
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_edge
  // --------------------------------------------------------------------------

  bit axil_traffic = 1'b0;

  task automatic run_axil_writes();
    logic [1:0] response;
    bit         done;
    while (axil_traffic)
      axil_write(ADDRESS_SCRATCH, $urandom, $urandom, $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2),
                 response, done);
  endtask

  task automatic run_axil_reads();
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    while (axil_traffic)
      axil_read($urandom_range(0, 1) ? ADDRESS_SCRATCH : ADDRESS_LAMBDA, $urandom_range(0, 2), $urandom_range(0, 2), value,
                response, done);
  endtask

  task automatic run_reset_edge();
    int first;
    int count;
    int beats_left;
    load_case("workload", first, count);
    start_with_resets();
    set_limit(1, 40000);
    source_enable   = 1'b1;
    allow_unchecked = 1'b1;

    // core reset with a beat always offered; after the reset exactly one
    // subband of filler follows, which must complete without a frame error
    for (int trial = 0; trial < 12; trial++) begin
      queue_filler(400, 1'b0, 0);
      ticks($urandom_range(20, 60));
      core_reset_pulse(random_fraction());
      while (!core_in_reset) tick();
      beats_left = source_offering ? 1 : 0;
      while (source_queue.size() > beats_left) void'(source_queue.pop_back());
      queue_filler(BEATS_IN - beats_left, 1'b1, 0);
      wait_core_ready();
      wait_source_idle(1000);
      ticks(4);
      read_expect(ADDRESS_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a subband that follows a core reset");
      if (!source_offering && frame_count != 0) fail("bench: filler subband not aligned");
    end

    // register reset during a stream of writes and reads
    axil_traffic = 1'b1;
    fork
      run_axil_writes();
      run_axil_reads();
    join_none
    for (int trial = 0; trial < 12; trial++) begin
      ticks($urandom_range(10, 40));
      reg_reset_pulse(random_fraction());
      wait_reg_ready();
    end
    axil_traffic = 1'b0;
    reg_ticks(20);

    // a compared subband at the end
    allow_unchecked = 1'b0;
    core_reset_pulse(random_fraction());
    wait_core_ready();
    lambda_feed = 1'b1;
    queue_subband(first, 0, 1'b1);
    wait_all_done(SUBBAND_LIMIT + LATENCY);
    ticks(4);
    check_counters("the end");
    expect_checked(1);
  endtask

  // --------------------------------------------------------------------------
  // Run: registers
  // --------------------------------------------------------------------------

  task automatic write_response_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                       input logic [1:0] expected);
    logic [1:0] response;
    bit         done;
    axil_write(address, data, strobe, 0, 0, 0, response, done);
    if (!done || response !== expected)
      fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic read_response_expect(input logic [7:0] address, input logic [1:0] expected);
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    axil_read(address, 0, 0, value, response, done);
    if (!done || response !== expected)
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
    if (expected == SLVERR && value !== 32'h0) fail($sformatf("read of unmapped %h returned %h", address, value));
  endtask

  // a write and a read that start in one cycle; the read address waits
  // read_wait cycles, the write data write_wait cycles
  task automatic write_meets_read(input logic [7:0] address, input int write_wait, input int read_wait);
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    logic [31:0] data;
    data = $urandom;
    fork
      axil_write(address, data, 4'hF, 0, write_wait, 0, response, done);
      axil_read(address, read_wait, 0, value, response, done);
    join
  endtask

  // two writes whose second address and data arrive while the first
  // response is held back
  task automatic writes_behind_response();
    int limit;
    int writes;
    while (write_lock) reg_tick();
    write_lock = 1'b1;
    if (!reg_edge(cycle)) reg_tick();
    writes = 0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = ADDRESS_SCRATCH;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = $urandom;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b0;
    limit = 0;
    while (writes < 2 && limit < 60) begin
      reg_tick();
      limit++;
      if (aw_done_flag || w_done_flag) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        if (writes == 0) begin
          s_axil_awvalid = 1'b1;
          s_axil_wvalid  = 1'b1;
          s_axil_wdata   = $urandom;
          s_axil_wstrb   = 4'b0101;
          writes = 1;
        end else begin
          writes = 2;
        end
      end
    end
    if (writes != 2) fail("second write not taken behind a held response");
    reg_ticks(4);
    limit = 0;
    s_axil_bready = 1'b1;
    while (limit < 10) begin
      reg_tick();
      limit++;
    end
    s_axil_bready = 1'b0;
    write_lock = 1'b0;
  endtask

  task automatic random_register_traffic(input int count);
    logic [7:0]  addresses [0:9];
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    addresses = '{ADDRESS_ID, ADDRESS_LAMBDA, ADDRESS_COMMAND, ADDRESS_STATUS, ADDRESS_SUBBANDS,
                  ADDRESS_FRAME_ERRORS, ADDRESS_LATENCY, ADDRESS_SCRATCH, 8'h20, 8'hFE};
    fork
      for (int index = 0; index < count; index++)
        axil_write(addresses[$urandom_range(0, 9)] | 8'($urandom_range(0, 3)), $urandom, $urandom,
                   $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 3), response, done);
      for (int index = 0; index < count; index++)
        axil_read(addresses[$urandom_range(0, 9)] | 8'($urandom_range(0, 3)), $urandom_range(0, 3),
                  $urandom_range(0, 3), value, response, done);
    join
  endtask

  // A LAMBDA write and the last beat of a subband meet; the write's address
  // and data are taken at edge base+2, its response rises at base+4, and the
  // last beat is taken at base+2+shift.
  task automatic lambda_meets_last_beat(input int subband, input logic [25:0] value, input int shift);
    int         base;
    logic [1:0] response;
    bit         done;
    source_hold_last = 1'b1;
    queue_subband(subband, 0, 1'b1);
    while (!(source_queue.size() == 1 && !source_offering)) tick();
    wait_engine_idle();
    lambda_gate = 1'b0;
    base = next_reg_cycle(int'(cycle) + 6);
    fork
      begin
        at_cycle(base);
        axil_write(ADDRESS_LAMBDA, {6'b0, value}, 4'hF, 0, 0, 0, response, done);
      end
      begin
        at_cycle(base + shift);
        source_hold_last = 1'b0;
      end
    join
    lambda_gate = 1'b1;
    if (start_edges[start_edges.size() - 1] != base + 2 + shift)
      fail($sformatf("bench: last beat taken at edge %0d, planned %0d", start_edges[start_edges.size() - 1], base + 2 + shift));
  endtask

  // CLEAR timed against the m_axis_tlast of the burst now due
  task automatic clear_meets_tlast(input int shift);
    int tlast_cycle;
    int base;
    while (burst_queue.size() == 0 && !burst_active) tick();
    tlast_cycle = burst_active ? burst_current.first_cycle + BEATS_OUT - 1 : burst_queue[0].first_cycle + BEATS_OUT - 1;
    base = tlast_cycle - 5 + shift;
    if (!base[0]) base++;
    at_cycle(base);
    write_register(ADDRESS_COMMAND, 32'h1);
    $display("CLEAR takes effect at edge %0d, m_axis_tlast at edge %0d", base + 4, tlast_cycle);
  endtask

  // CLEAR timed against a frame error. The CLEAR takes effect at base+4 and
  // clears at base+5, and the early last beat is taken at base+3+shift and
  // counted at base+5+shift.
  task automatic clear_meets_frame_error(input int shift);
    int          base;
    logic [31:0] value;
    source_stop = 1'b1;
    queue_filler(1, 1'b1, 0);
    ticks(2);
    base = next_reg_cycle(int'(cycle) + 6);
    fork
      begin
        at_cycle(base);
        write_register(ADDRESS_COMMAND, 32'h1);
      end
      begin
        at_cycle(base + 1 + shift);
        source_stop = 1'b0;
      end
    join
    wait_source_idle(100);
    ticks(4);
    read_register(ADDRESS_FRAME_ERRORS, value);
  endtask

  task automatic run_registers();
    int          first;
    int          count;
    int          chosen[$];
    logic [31:0] value;
    logic [7:0]  unmapped_addresses [0:10];
    load_case("workload", first, count);
    start_with_resets();
    set_limit(4, 60000);

    // reset values
    check_all_reset("reset value");

    // unmapped addresses
    unmapped_addresses = '{8'h20, 8'h24, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'hFF, 8'h01, 8'h06, 8'h1B, 8'h1F};
    write_register(ADDRESS_SCRATCH, 32'hCAFE_F00D);
    write_register(ADDRESS_LAMBDA, 32'h0123_4567);
    foreach (unmapped_addresses[index]) begin
      read_response_expect(unmapped_addresses[index], SLVERR);
      write_response_expect(unmapped_addresses[index], $urandom, 4'hF, SLVERR);
    end
    read_expect(ADDRESS_SCRATCH, 32'hCAFE_F00D, "SCRATCH after writes to unmapped addresses");
    read_expect(ADDRESS_LAMBDA, 32'h0123_4567 & 32'h03FF_FFFF, "LAMBDA after writes to unmapped addresses");

    // read-only registers
    write_response_expect(ADDRESS_ID, $urandom, 4'hF, OKAY);
    write_response_expect(ADDRESS_STATUS, $urandom, 4'hF, OKAY);
    write_response_expect(ADDRESS_SUBBANDS, $urandom, 4'hF, OKAY);
    write_response_expect(ADDRESS_FRAME_ERRORS, $urandom, 4'hF, OKAY);
    write_response_expect(ADDRESS_LATENCY, $urandom, 4'hF, OKAY);
    check_all_reset_except_written();
    write_response_expect(ADDRESS_LAMBDA, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(ADDRESS_LAMBDA, 32'h03FF_FFFF, "LAMBDA after writing all ones");

    // byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_response_expect(ADDRESS_SCRATCH, $urandom, 4'(strobe), OKAY);
      read_register(ADDRESS_SCRATCH, value);
      write_response_expect(ADDRESS_LAMBDA, $urandom, 4'(strobe), OKAY);
      read_register(ADDRESS_LAMBDA, value);
    end
    write_response_expect(ADDRESS_COMMAND, 32'hFFFF_FFFE, 4'hF, OKAY);
    write_response_expect(ADDRESS_COMMAND, 32'h1, 4'hE, OKAY);
    read_expect(ADDRESS_COMMAND, 32'h0, "COMMAND after writes that request nothing");

    // channel orders and held responses
    for (int aw_wait = 0; aw_wait < 4; aw_wait++)
      for (int w_wait = 0; w_wait < 4; w_wait++) begin
        logic [1:0] response;
        bit         done;
        axil_write(ADDRESS_SCRATCH, $urandom, 4'hF, aw_wait, w_wait, (aw_wait + w_wait) % 3, response, done);
        axil_read(ADDRESS_SCRATCH, w_wait, aw_wait, value, response, done);
      end
    writes_behind_response();
    read_register(ADDRESS_SCRATCH, value);

    // a write and a read of one register meet
    for (int write_wait = 0; write_wait < 3; write_wait++)
      for (int read_wait = 0; read_wait < 4; read_wait++) begin
        write_meets_read(ADDRESS_SCRATCH, write_wait, read_wait);
        write_meets_read(ADDRESS_LAMBDA, write_wait, read_wait);
      end
    random_register_traffic(150);

    // CLEAR against frame errors counted before, at and after the clear
    source_enable = 1'b1;
    for (int shift = -3; shift <= 3; shift++) begin
      frame_error_beats(1);
      clear_meets_frame_error(shift);
    end

    // LAMBDA against the last beat: subbands A and B need different
    // settings, and each write either misses (shift 0, -1) or catches
    // (shift 1, 2) the subband whose last beat it meets
    for (int index = 0; index + 1 < count; index++)
      if (setting_of(first + index) != setting_of(first + index + 1)) chosen.push_back(first + index);
    if (chosen.size() == 0) fail("workload case has no change of LAMBDA for this run");
    else begin
      write_register(ADDRESS_LAMBDA, {6'b0, setting_of(chosen[0])});
      lambda_meets_last_beat(chosen[0], setting_of(chosen[0] + 1), 0);
      read_expect(ADDRESS_STATUS, 32'h1, "STATUS while computing");
      clear_meets_tlast(0);
      lambda_meets_last_beat(chosen[0], setting_of(chosen[0]), 1);
      clear_meets_tlast(1);
      lambda_meets_last_beat(chosen[0] + 1, setting_of(chosen[0] + 1), 2);
      clear_meets_tlast(2);
      lambda_meets_last_beat(chosen[0] + 1, setting_of(chosen[0]), -1);
      clear_meets_tlast(3);
      wait_all_done(SUBBAND_LIMIT + LATENCY);
      while (int'(cycle) <= last_start_edge + BUSY_START + BUSY_CYCLES + BUSY_MARGIN) tick();
      read_expect(ADDRESS_STATUS, 32'h0, "STATUS when idle");
      check_counters("the end");
      expect_checked(4);
    end
  endtask

  task automatic check_all_reset_except_written();
    read_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    read_expect(ADDRESS_SUBBANDS, 32'h0, "SUBBANDS after a write");
    read_expect(ADDRESS_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a write");
    read_expect(ADDRESS_LATENCY, LATENCY, "LATENCY after a write");
  endtask

  // --------------------------------------------------------------------------
  // Run: framing
  // --------------------------------------------------------------------------

  task automatic run_framing();
    int first;
    int count;
    int stop_at;
    load_case("workload", first, count);
    start_with_resets();
    set_limit(4, 40000);
    lambda_feed   = 1'b1;
    source_enable = 1'b1;

    // early last beats
    queue_filler(1, 1'b1, 0);
    queue_filler(2, 1'b1, 3);
    queue_filler(128, 1'b1, 0);
    queue_filler(255, 1'b1, 0);
    wait_source_idle(2000);
    ticks(4);
    check_counters("after four early last beats");

    // a whole subband, then one with its last beat missing
    queue_subband(first, 0, 1'b1);
    queue_subband(first + 1, 0, 1'b0);
    queue_filler(20, 1'b1, 0);

    // the next subband stops half way for a while
    queue_subband(first + 2, 0, 1'b1);
    stop_at = accepted_beats + 2 * BEATS_IN + 20 + 100;
    while (accepted_beats < stop_at) tick();
    source_stop = 1'b1;
    ticks(1500);
    check_counters("while the stream is stopped");
    source_stop = 1'b0;

    // 256 beats without a last beat swallow the whole subband behind them
    queue_filler(BEATS_IN, 1'b0, 0);
    queue_subband(first + 3, 0, 1'b1);
    queue_subband(first + 4, 0, 1'b1);
    wait_all_done(4 * SUBBAND_LIMIT + LATENCY);
    ticks(4);
    check_counters("the end");
    if (frame_errors_expected_total != 6) fail($sformatf("bench: %0d frame errors made, 6 planned", frame_errors_expected_total));
    expect_checked(3);

    // FRAME_ERRORS saturates
    lambda_feed = 1'b0;
    cycle_limit = cycle + 80000;
    for (int index = 0; index < 65535; index++) queue_filler(1, 1'b1, 0);
    wait_source_idle(70000);
    ticks(4);
    read_expect(ADDRESS_FRAME_ERRORS, 32'h0000_FFFF, "FRAME_ERRORS after 65,541 frame errors");
    write_register(ADDRESS_COMMAND, 32'h1);
    reg_ticks(2);
    read_expect(ADDRESS_FRAME_ERRORS, 32'h0, "FRAME_ERRORS after a CLEAR");
  endtask

  // --------------------------------------------------------------------------
  // Run: edge_cases
  // --------------------------------------------------------------------------

  task automatic run_edge_cases();
    string names [0:18];
    int    first;
    int    count;
    int    total;
    names = '{"r1_backtoback", "r3_scale", "r9_zero_coupling", "r9_rank1_fullscale", "r9_correlated",
              "r9_zero_user", "r11_complex_coupling", "pivot_reciprocal", "single_path", "lambda_limits",
              "r12_dependent_users", "r12_absent_user", "r12_dependent_weak_users", "r12_combined_users",
              "r12_weak_copies", "r12_correlated_users", "r12_chained_users",
              "r12_weak_correlated_users", "r12_strong_dependent_users"};
    total = 0;
    foreach (names[index]) begin
      load_case(names[index], first, count);
      total += count;
    end
    start_with_resets();
    set_limit(total, 20000);
    lambda_feed   = 1'b1;
    source_enable = 1'b1;
    for (int index = 0; index < total; index++) queue_subband(index, 0, 1'b1);
    wait_all_done(total * SUBBAND_LIMIT + LATENCY);
    ticks(4);
    check_counters("the end");
    expect_checked(total);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    int period_ps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 10;
    period_ps = int'(period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    drive_ns  = 0.1 * period_ns;
    sample_ns = 0.9 * period_ns;
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);

    fork
      run_clocks();
      forever begin
        @(posedge clk);
        cycle++;
        #(sample_ns);
        sample_cycle();
      end
      run_source();
      run_lambda_feed();
    join_none

    case (test_name)
      "workload":      run_workload();
      "reset_core":    run_reset_core();
      "reset_reg":     run_reset_reg();
      "reset_both":    run_reset_both();
      "reset_command": run_reset_command();
      "first_access":  run_first_access();
      "reset_edge":    run_reset_edge();
      "registers":     run_registers();
      "framing":       run_framing();
      "edge_cases":    run_edge_cases();
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
      end
    endcase
    finish_run();
  end

endmodule
