// ----------------------------------------------------------------------------
// nsp.sv  null-space projection precoder top level
// ----------------------------------------------------------------------------

module nsp #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [127:0] s_axis_tdata,
  output logic         s_axis_tready,

  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [127:0] m_axis_tdata,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  localparam int SLOTS       = (8 + LANES - 1) / LANES;
  localparam int SLOT_BITS   = SLOTS > 1 ? $clog2(SLOTS) : 1;
  localparam int SOURCES     = LANES * (SLOTS + 1) + 3;
  localparam int FLOATS      = 20;

  // cycles from the last input beat to the first weight beat
  localparam int unsigned LATENCY = 8562;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic reg_rst;

  nsp_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .rst        (rst)
  );

  nsp_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_port_n (reg_rst_n),
    .test_mode  (test_mode),
    .rst        (reg_rst)
  );

  // --------------------------------------------------------------------------
  // Input writer, output streamer and registers
  // --------------------------------------------------------------------------

  logic         start;
  logic         start_pair;
  logic         start_ready;
  logic         busy;
  logic         frame_error;
  logic [3:0]   input_write;
  logic [5:0]   input_address;
  logic [255:0] input_data;
  logic         beat_valid;
  logic         beat_last;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [127:0] beat_data;
  logic [25:0]  lambda;

  nsp_input u_input (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .start_ready   (start_ready),
    .start         (start),
    .start_pair    (start_pair),
    .frame_error   (frame_error),
    .write_enable  (input_write),
    .write_address (input_address),
    .write_data    (input_data)
  );

  nsp_output u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata)
  );

  nsp_regs #(
    .LATENCY      (LATENCY),
    .LAMBDA_RESET (26'd0)
  ) u_regs (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .capture        (start),
    .shadow_lambda  (lambda),
    .subband_done   (beat_valid & beat_last),
    .frame_error    (frame_error),
    .engine_busy    (busy),
    .clear          ()
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                   cbuf_request;
  logic                   cbuf_write;
  logic [5:0]             cbuf_address;
  logic                   hbuf_request;
  logic                   hbuf_write;
  logic [5:0]             hbuf_address;
  logic                   vbuf_request;
  logic                   vbuf_write;
  logic [5:0]             vbuf_address;
  logic                   pbuf_request;
  logic                   pbuf_write;
  logic [5:0]             pbuf_address;
  logic                   ubuf_request;
  logic                   ubuf_write;
  logic [5:0]             ubuf_address;
  logic                   write_capture;
  logic [7:0]             write_mask;
  logic                   element_load;
  logic [2:0]             element_source;
  logic [2:0]             element_index;
  logic [2:0]             element_column;
  logic                   element_conjugate;
  logic [LANES-1:0]       op_enable;
  logic [SLOT_BITS-1:0]   op_slot;
  logic [SLOT_BITS-1:0]   op_accumulator;
  logic [1:0]             op_a_source;
  logic                   op_a_conjugate;
  logic [2:0]             op_b_source;
  logic                   op_b_conjugate;
  logic [2:0]             op_word_source;
  logic                   op_word_broadcast;
  logic [2:0]             op_word_element;
  logic [1:0]             op_base;
  logic                   op_addend_source;
  logic                   op_addend_conjugate;
  logic [4:0]             op_addend_shift;
  logic                   op_addend_from_bus;
  logic                   op_negate;
  logic                   op_accumulate;
  logic                   op_writeback;
  logic [6:0]             op_shift;
  logic                   op_shift_from_bus;
  logic [1:0]             op_destination;
  logic [2:0]             op_gram_index;
  logic                   op_gram_orientation;
  logic                   op_gram_hermitian;
  logic [2:0]             gram_write_index;
  logic                   gram_write_orientation;
  logic                   span_enable;
  logic [2:0]             span_kind;
  logic                   span_first;
  logic                   span_last;
  logic                   span_product;
  logic [2:0]             span_e_row;
  logic [2:0]             span_e_column;
  logic [2:0]             span_b_row;
  logic [2:0]             span_b_column;
  logic [2:0]             span_write_row;
  logic [2:0]             span_write_column;
  logic [2:0]             span_gram_row;
  logic [2:0]             span_gram_column;
  logic                   command_valid;
  logic [3:0]             command_operation;
  logic [4:0]             command_destination;
  logic [FLOATS-1:0]      command_first;
  logic [FLOATS-1:0]      command_second;
  logic [FLOATS-1:0]      command_third;
  logic [SOURCES-1:0]     command_source;
  logic [9:0]             command_immediate;
  logic [3:0]             command_flags;

  nsp_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                    (clk),
    .rst                    (rst),
    .start                  (start),
    .start_ready            (start_ready),
    .busy                   (busy),
    .cbuf_request           (cbuf_request),
    .cbuf_write             (cbuf_write),
    .cbuf_address           (cbuf_address),
    .hbuf_request           (hbuf_request),
    .hbuf_write             (hbuf_write),
    .hbuf_address           (hbuf_address),
    .vbuf_request           (vbuf_request),
    .vbuf_write             (vbuf_write),
    .vbuf_address           (vbuf_address),
    .pbuf_request           (pbuf_request),
    .pbuf_write             (pbuf_write),
    .pbuf_address           (pbuf_address),
    .ubuf_request           (ubuf_request),
    .ubuf_write             (ubuf_write),
    .ubuf_address           (ubuf_address),
    .write_capture          (write_capture),
    .write_mask             (write_mask),
    .element_load           (element_load),
    .element_source         (element_source),
    .element_index          (element_index),
    .element_column         (element_column),
    .element_conjugate      (element_conjugate),
    .op_enable              (op_enable),
    .op_slot                (op_slot),
    .op_accumulator         (op_accumulator),
    .op_a_source            (op_a_source),
    .op_a_conjugate         (op_a_conjugate),
    .op_b_source            (op_b_source),
    .op_b_conjugate         (op_b_conjugate),
    .op_word_source         (op_word_source),
    .op_word_broadcast      (op_word_broadcast),
    .op_word_element        (op_word_element),
    .op_base                (op_base),
    .op_addend_source       (op_addend_source),
    .op_addend_conjugate    (op_addend_conjugate),
    .op_addend_shift        (op_addend_shift),
    .op_addend_from_bus     (op_addend_from_bus),
    .op_negate              (op_negate),
    .op_accumulate          (op_accumulate),
    .op_writeback           (op_writeback),
    .op_shift               (op_shift),
    .op_shift_from_bus      (op_shift_from_bus),
    .op_destination         (op_destination),
    .op_gram_index          (op_gram_index),
    .op_gram_orientation    (op_gram_orientation),
    .op_gram_hermitian      (op_gram_hermitian),
    .gram_write_index       (gram_write_index),
    .gram_write_orientation (gram_write_orientation),
    .span_enable            (span_enable),
    .span_kind              (span_kind),
    .span_first             (span_first),
    .span_last              (span_last),
    .span_product           (span_product),
    .span_e_row             (span_e_row),
    .span_e_column          (span_e_column),
    .span_b_row             (span_b_row),
    .span_b_column          (span_b_column),
    .span_write_row         (span_write_row),
    .span_write_column      (span_write_column),
    .span_gram_row          (span_gram_row),
    .span_gram_column       (span_gram_column),
    .command_valid          (command_valid),
    .command_operation      (command_operation),
    .command_destination    (command_destination),
    .command_first          (command_first),
    .command_second         (command_second),
    .command_third          (command_third),
    .command_source         (command_source),
    .command_immediate      (command_immediate),
    .command_flags          (command_flags),
    .beat_valid             (beat_valid),
    .beat_last              (beat_last),
    .beat_slot              (beat_slot)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  // The engine owns the buffer pair of the subband it computes, and the input
  // writer the other one. Ownership moves on start, one cycle after the
  // writer's last request to the completed pair.

  logic         engine_pair;
  logic [255:0] write_register;
  logic [255:0] cbuf0_read;
  logic [255:0] cbuf1_read;
  logic [255:0] hbuf0_read;
  logic [255:0] hbuf1_read;
  logic [255:0] vbuf_read;
  logic [255:0] pbuf_read;
  logic [255:0] ubuf_read;
  logic [255:0] cbuf_read;
  logic [255:0] hbuf_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_pair <= 1'b1;
    end else if (start) begin
      engine_pair <= start_pair;
    end
  end

  nsp_sram u_cbuf0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (engine_pair == 1'b0 ? cbuf_request : input_write[0]),
    .write      (engine_pair == 1'b0 ? cbuf_write : 1'b1),
    .address    (engine_pair == 1'b0 ? cbuf_address : input_address),
    .write_data (engine_pair == 1'b0 ? write_register : input_data),
    .read_data  (cbuf0_read)
  );

  nsp_sram u_cbuf1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (engine_pair == 1'b1 ? cbuf_request : input_write[1]),
    .write      (engine_pair == 1'b1 ? cbuf_write : 1'b1),
    .address    (engine_pair == 1'b1 ? cbuf_address : input_address),
    .write_data (engine_pair == 1'b1 ? write_register : input_data),
    .read_data  (cbuf1_read)
  );

  nsp_sram u_hbuf0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (engine_pair == 1'b0 ? hbuf_request : input_write[2]),
    .write      (engine_pair == 1'b0 ? hbuf_write : 1'b1),
    .address    (engine_pair == 1'b0 ? hbuf_address : input_address),
    .write_data (engine_pair == 1'b0 ? write_register : input_data),
    .read_data  (hbuf0_read)
  );

  nsp_sram u_hbuf1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (engine_pair == 1'b1 ? hbuf_request : input_write[3]),
    .write      (engine_pair == 1'b1 ? hbuf_write : 1'b1),
    .address    (engine_pair == 1'b1 ? hbuf_address : input_address),
    .write_data (engine_pair == 1'b1 ? write_register : input_data),
    .read_data  (hbuf1_read)
  );

  nsp_sram u_vbuf (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (vbuf_request),
    .write      (vbuf_write),
    .address    (vbuf_address),
    .write_data (write_register),
    .read_data  (vbuf_read)
  );

  nsp_sram u_pbuf (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (pbuf_request),
    .write      (pbuf_write),
    .address    (pbuf_address),
    .write_data (write_register),
    .read_data  (pbuf_read)
  );

  nsp_sram u_ubuf (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ubuf_request),
    .write      (ubuf_write),
    .address    (ubuf_address),
    .write_data (write_register),
    .read_data  (ubuf_read)
  );

  assign cbuf_read = engine_pair ? cbuf1_read : cbuf0_read;
  assign hbuf_read = engine_pair ? hbuf1_read : hbuf0_read;

  // --------------------------------------------------------------------------
  // Read word selection
  // --------------------------------------------------------------------------

  function automatic logic [255:0] memory_word(logic [2:0] source);
    case (source)
      3'd0:    return cbuf_read;
      3'd1:    return hbuf_read;
      3'd2:    return vbuf_read;
      3'd3:    return pbuf_read;
      default: return ubuf_read;
    endcase
  endfunction

  logic [255:0]      op_word;
  logic [7:0][31:0]  op_elements;

  // The build pass gives every lane the same element of the read word.
  assign op_word = memory_word(op_word_source);

  always_comb begin
    for (int element = 0; element < 8; element++) begin
      op_elements[element] = op_word_broadcast ? op_word[op_word_element*32 +: 32]
                                               : op_word[element*32 +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Element bus
  // --------------------------------------------------------------------------

  logic [255:0] element_word;
  logic [31:0]  gram_element;
  logic         gram_element_conjugate;
  logic [31:0]  element_next;
  logic         element_next_conjugate;
  logic [31:0]  element_register;
  logic         element_register_conjugate;
  logic         element_clock;

  assign element_word = memory_word(element_source);
  assign element_next = element_source == 3'd5 ? gram_element : element_word[element_index*32 +: 32];
  assign element_next_conjugate = element_conjugate ^ (element_source == 3'd5 && gram_element_conjugate);

  nsp_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (element_load | rst),
    .test_enable (scan_en),
    .gated_clk   (element_clock)
  );

  always_ff @(posedge element_clock) begin
    if (rst) begin
      element_register <= '0;
      element_register_conjugate <= 1'b0;
    end else begin
      element_register <= element_next;
      element_register_conjugate <= element_next_conjugate;
    end
  end

  // --------------------------------------------------------------------------
  // Scalar unit
  // --------------------------------------------------------------------------

  logic [SOURCES*44-1:0] lane_registers;
  logic [15:0]           scalar_mantissa;
  logic [9:0]            scalar_exponent;
  logic                  scalar_one;
  logic [15:0]           span_mantissa;
  logic [9:0]            span_exponent;

  nsp_scalar #(
    .LANES (LANES)
  ) u_scalar (
    .clk                 (clk),
    .rst                 (rst),
    .scan_enable         (scan_en),
    .command_valid       (command_valid),
    .command_operation   (command_operation),
    .command_destination (command_destination),
    .command_first       (command_first),
    .command_second      (command_second),
    .command_third       (command_third),
    .command_source      (command_source),
    .command_immediate   (command_immediate),
    .command_flags       (command_flags),
    .lane_registers      (lane_registers),
    .lambda              (lambda),
    .fixed_mantissa      (scalar_mantissa),
    .fixed_exponent      (scalar_exponent),
    .fixed_one           (scalar_one),
    .span_mantissa       (span_mantissa),
    .span_exponent       (span_exponent)
  );

  // --------------------------------------------------------------------------
  // Gram scratch
  // --------------------------------------------------------------------------
  // Port v serves lane v mod LANES, slot v / LANES.

  logic [8*32-1:0] gram_read;
  logic [7:0]      gram_read_conjugate;
  logic [7:0]      gram_write_enable;
  logic [8*32-1:0] gram_write_data;
  logic [31:0]     span_gram_data;

  nsp_gram u_gram (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (scan_en),
    .read_index        (op_gram_index),
    .read_orientation  (op_gram_orientation),
    .read_hermitian    (op_gram_hermitian),
    .read_data         (gram_read),
    .read_conjugate    (gram_read_conjugate),
    .element_row       (element_index),
    .element_column    (element_column),
    .element_data      (gram_element),
    .element_conjugate (gram_element_conjugate),
    .write_enable      (gram_write_enable),
    .write_index       (gram_write_index),
    .write_orientation (gram_write_orientation),
    .write_data        (gram_write_data),
    .span_row          (span_gram_row),
    .span_column       (span_gram_column),
    .span_data         (span_gram_data)
  );

  // --------------------------------------------------------------------------
  // Span unit
  // --------------------------------------------------------------------------

  nsp_span u_span (
    .clk               (clk),
    .rst               (rst),
    .scan_enable       (scan_en),
    .op_enable         (span_enable),
    .op_kind           (span_kind),
    .op_first          (span_first),
    .op_last           (span_last),
    .op_product        (span_product),
    .op_e_row          (span_e_row),
    .op_e_column       (span_e_column),
    .op_b_row          (span_b_row),
    .op_b_column       (span_b_column),
    .op_write_row      (span_write_row),
    .op_write_column   (span_write_column),
    .gram_data         (span_gram_data),
    .scalar_mantissa   (span_mantissa),
    .scalar_exponent   (span_exponent),
    .scalar_sources    (lane_registers[LANES*(SLOTS+1)*44 +: 3*44])
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0][SLOTS-1:0][31:0] lane_outputs;
  logic [LANES*SLOTS*32-1:0] lane_flat;
  assign lane_flat = lane_outputs;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [SLOTS*32-1:0]     word_elements;
    logic [SLOTS*32-1:0]     gram_elements;
    logic [SLOTS-1:0]        gram_conjugate;
    logic [SLOTS*32-1:0]     write_elements;
    logic [31:0]             gram_data;
    logic [SLOTS-1:0]        gram_write;
    logic [(SLOTS+1)*44-1:0] scalar_sources;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_port
      localparam int ELEMENT = lane + LANES * slot;

      if (ELEMENT < 8) begin : used
        assign word_elements[slot*32 +: 32] = op_elements[ELEMENT];
        assign gram_elements[slot*32 +: 32] = gram_read[ELEMENT*32 +: 32];
        assign gram_conjugate[slot] = gram_read_conjugate[ELEMENT];
        assign gram_write_enable[ELEMENT] = gram_write[slot];
        assign gram_write_data[ELEMENT*32 +: 32] = gram_data;
      end else begin : unused
        assign word_elements[slot*32 +: 32] = '0;
        assign gram_elements[slot*32 +: 32] = '0;
        assign gram_conjugate[slot] = 1'b0;
      end

      assign lane_outputs[lane][slot] = write_elements[slot*32 +: 32];
    end

    nsp_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk                 (clk),
      .rst                 (rst),
      .scan_enable         (scan_en),
      .op_enable           (op_enable[lane]),
      .op_slot             (op_slot),
      .op_accumulator      (op_accumulator),
      .op_a_source         (op_a_source),
      .op_a_conjugate      (op_a_conjugate),
      .op_b_source         (op_b_source),
      .op_b_conjugate      (op_b_conjugate),
      .op_base             (op_base),
      .op_addend_source    (op_addend_source),
      .op_addend_conjugate (op_addend_conjugate),
      .op_addend_shift     (op_addend_shift),
      .op_addend_from_bus  (op_addend_from_bus),
      .op_negate           (op_negate),
      .op_accumulate       (op_accumulate),
      .op_writeback        (op_writeback),
      .op_shift            (op_shift),
      .op_shift_from_bus   (op_shift_from_bus),
      .op_destination      (op_destination),
      .word_elements       (word_elements),
      .gram_elements       (gram_elements),
      .gram_conjugate      (gram_conjugate),
      .element_bus         (element_register),
      .element_conjugate   (element_register_conjugate),
      .scalar_mantissa     (scalar_mantissa),
      .scalar_exponent     (scalar_exponent),
      .scalar_one          (scalar_one),
      .write_elements      (write_elements),
      .gram_data           (gram_data),
      .gram_write          (gram_write),
      .scalar_sources      (scalar_sources)
    );

    assign lane_registers[lane*(SLOTS+1)*44 +: (SLOTS+1)*44] = scalar_sources;
  end

  // --------------------------------------------------------------------------
  // Write word and output beats
  // --------------------------------------------------------------------------
  // Element e of a word comes from lane e mod LANES, O[e / LANES], and a beat
  // holds elements 4 s to 4 s + 3 for beat slot s.

  logic [255:0] write_next;
  logic         write_clock;

  always_comb begin
    for (int element = 0; element < 8; element++) begin
      write_next[element*32 +: 32] = write_mask[element] ? lane_flat[((element % LANES)*SLOTS + element / LANES)*32 +: 32] : '0;
    end
  end

  nsp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_capture | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (rst) begin
      write_register <= '0;
    end else begin
      write_register <= write_next;
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      beat_data[part*32 +: 32] = lane_flat[(((4 * beat_slot + part) % LANES)*SLOTS + (4 * beat_slot + part) / LANES)*32 +: 32];
    end
  end

endmodule
