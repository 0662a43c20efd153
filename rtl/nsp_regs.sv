// ----------------------------------------------------------------------------
// nsp_regs.sv  AXI4-Lite register file and its core side
// ----------------------------------------------------------------------------

module nsp_regs #(
  parameter int unsigned LATENCY      = 0,
  parameter logic [25:0] LAMBDA_RESET = 26'd0
) (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        capture,
  output logic [25:0] shadow_lambda,
  input  logic        subband_done,
  input  logic        frame_error,
  input  logic        engine_busy,
  output logic        clear
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [2:0]  ID_INDEX           = 3'd0;
  localparam logic [2:0]  LAMBDA_INDEX       = 3'd1;
  localparam logic [2:0]  COMMAND_INDEX      = 3'd2;
  localparam logic [2:0]  STATUS_INDEX       = 3'd3;
  localparam logic [2:0]  SUBBANDS_INDEX     = 3'd4;
  localparam logic [2:0]  FRAME_ERRORS_INDEX = 3'd5;
  localparam logic [2:0]  LATENCY_INDEX      = 3'd6;
  localparam logic [2:0]  SCRATCH_INDEX      = 3'd7;

  localparam logic [31:0] ID_VALUE      = 32'h4E535001;
  localparam logic [31:0] LATENCY_VALUE = 32'(LATENCY);
  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  logic        aw_ready;
  logic        w_ready;
  logic        b_valid;
  logic [1:0]  b_response;
  logic [7:0]  held_write_address;
  logic [31:0] held_write_data;
  logic [3:0]  held_write_strobe;
  logic        write_commit;
  logic        write_mapped;
  logic [2:0]  write_index;
  logic        write_lambda;
  logic        write_scratch;
  logic        write_clear;

  logic        ar_ready;
  logic        read_pending;
  logic        r_valid;
  logic [1:0]  r_response;
  logic [7:0]  held_read_address;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [31:0] read_data;

  logic [25:0] lambda;
  logic [31:0] scratch;
  logic [25:0] lambda_merged;
  logic [31:0] scratch_merged;
  logic        clear_request;
  logic        clear_acknowledge;
  logic        clear_now;
  logic [15:0] subband_count;
  logic [15:0] frame_error_count;

  logic        lambda_clk;
  logic        scratch_clk;
  logic        read_clk;
  logic        shadow_clk;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // A write takes effect once address and data are both held and the
  // previous response has been taken.
  assign write_commit  = ~aw_ready & ~w_ready & ~b_valid;
  assign write_mapped  = (held_write_address[7:5] == 3'd0) & (held_write_address[1:0] == 2'd0);
  assign write_index   = held_write_address[4:2];
  assign write_lambda  = write_commit & write_mapped & (write_index == LAMBDA_INDEX);
  assign write_scratch = write_commit & write_mapped & (write_index == SCRATCH_INDEX);
  assign write_clear   = write_commit & write_mapped & (write_index == COMMAND_INDEX)
                       & held_write_strobe[0] & held_write_data[0];

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      aw_ready   <= 1'b1;
      w_ready    <= 1'b1;
      b_valid    <= 1'b0;
      b_response <= OKAY;
    end else begin
      if (s_axil_awvalid & aw_ready)
        aw_ready <= 1'b0;
      if (s_axil_wvalid & w_ready)
        w_ready <= 1'b0;
      if (b_valid & s_axil_bready)
        b_valid <= 1'b0;
      if (write_commit) begin
        aw_ready   <= 1'b1;
        w_ready    <= 1'b1;
        b_valid    <= 1'b1;
        b_response <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  // holding registers
  always_ff @(posedge reg_clk) begin
    if (s_axil_awvalid & aw_ready)
      held_write_address <= s_axil_awaddr;
    if (s_axil_wvalid & w_ready) begin
      held_write_data   <= s_axil_wdata;
      held_write_strobe <= s_axil_wstrb;
    end
  end

  // ==========================================================================
  // Read-write registers
  // ==========================================================================

  always_comb begin
    lambda_merged  = lambda;
    scratch_merged = scratch;
    for (int lane = 0; lane < 4; lane++) begin
      if (held_write_strobe[lane])
        scratch_merged[8*lane +: 8] = held_write_data[8*lane +: 8];
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (held_write_strobe[lane])
        lambda_merged[8*lane +: 8] = held_write_data[8*lane +: 8];
    end
    if (held_write_strobe[3])
      lambda_merged[25:24] = held_write_data[25:24];
  end

  nsp_clock_gate u_lambda_gate (
    .clk         (reg_clk),
    .enable      (write_lambda | reg_rst),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    if (reg_rst)
      lambda <= LAMBDA_RESET;
    else
      lambda <= lambda_merged;
  end

  nsp_clock_gate u_scratch_gate (
    .clk         (reg_clk),
    .enable      (write_scratch | reg_rst),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reg_rst)
      scratch <= 32'd0;
    else
      scratch <= scratch_merged;
  end

  // ==========================================================================
  // Clear command crossing
  // ==========================================================================

  // The request is a reg_clk level and the acknowledge a clk level. Either
  // reset clears both sides, so a command cannot outlive a reset of either
  // domain. The core reset is read here as a level that lasts at least two
  // clk cycles, so at least one reg_clk edge sees it.
  always_ff @(posedge reg_clk) begin
    if (reg_rst | rst)
      clear_request <= 1'b0;
    else if (clear_acknowledge)
      clear_request <= 1'b0;
    else if (write_clear)
      clear_request <= 1'b1;
  end

  assign clear_now = clear_request & ~clear_acknowledge;

  always_ff @(posedge clk) begin
    if (rst | reg_rst) begin
      clear_acknowledge <= 1'b0;
      clear             <= 1'b0;
    end else begin
      clear_acknowledge <= clear_request;
      clear             <= clear_now;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // An event in the clear cycle is counted after the clear.
  always_ff @(posedge clk) begin
    if (rst)
      subband_count <= 16'd0;
    else if (clear_now & ~reg_rst)
      subband_count <= {15'd0, subband_done};
    else if (subband_done)
      subband_count <= subband_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      frame_error_count <= 16'd0;
    else if (clear_now & ~reg_rst)
      frame_error_count <= {15'd0, frame_error};
    else if (frame_error & (frame_error_count != 16'hffff))
      frame_error_count <= frame_error_count + 16'd1;
  end

  // shadow copy at the accepted last beat
  nsp_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst)
      shadow_lambda <= LAMBDA_RESET;
    else
      shadow_lambda <= lambda;
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  assign read_mapped = (held_read_address[7:5] == 3'd0) & (held_read_address[1:0] == 2'd0);

  always_comb begin
    read_value = 32'd0;
    if (read_mapped) begin
      case (held_read_address[4:2])
        ID_INDEX:           read_value = ID_VALUE;
        LAMBDA_INDEX:       read_value = {6'd0, lambda};
        COMMAND_INDEX:      read_value = {31'd0, clear_request | clear_acknowledge};
        STATUS_INDEX:       read_value = {31'd0, engine_busy};
        SUBBANDS_INDEX:     read_value = {16'd0, subband_count};
        FRAME_ERRORS_INDEX: read_value = {16'd0, frame_error_count};
        LATENCY_INDEX:      read_value = LATENCY_VALUE;
        SCRATCH_INDEX:      read_value = scratch;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ar_ready     <= 1'b1;
      read_pending <= 1'b0;
      r_valid      <= 1'b0;
      r_response   <= OKAY;
    end else begin
      read_pending <= s_axil_arvalid & ar_ready;
      if (s_axil_arvalid & ar_ready)
        ar_ready <= 1'b0;
      if (read_pending) begin
        r_valid    <= 1'b1;
        r_response <= read_mapped ? OKAY : SLVERR;
      end
      if (r_valid & s_axil_rready) begin
        r_valid  <= 1'b0;
        ar_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (s_axil_arvalid & ar_ready)
      held_read_address <= s_axil_araddr;
  end

  nsp_clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (read_pending | reg_rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reg_rst)
      read_data <= 32'd0;
    else
      read_data <= read_value;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  // handshakes gated by reset after their registers
  assign s_axil_awready = aw_ready & ~reg_rst;
  assign s_axil_wready  = w_ready & ~reg_rst;
  assign s_axil_bvalid  = b_valid & ~reg_rst;
  assign s_axil_arready = ar_ready & ~reg_rst;
  assign s_axil_rvalid  = r_valid & ~reg_rst;
  assign s_axil_bresp   = b_response;
  assign s_axil_rresp   = r_response;
  assign s_axil_rdata   = read_data;

endmodule
