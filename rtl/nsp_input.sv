// ----------------------------------------------------------------------------
// nsp_input.sv  input stream writer into the buffer pairs
// ----------------------------------------------------------------------------

module nsp_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         start_ready,
  output logic         start,
  output logic         start_pair,
  output logic         frame_error,
  output logic [3:0]   write_enable,
  output logic [5:0]   write_address,
  output logic [255:0] write_data
);

  localparam logic [7:0] LAST_POSITION = 8'd255;

  logic         ready;
  logic         port_valid;
  logic         port_last;
  logic [127:0] port_data;
  logic         port_clk;

  logic [7:0]   beat_count;
  logic         dropping;
  logic         pair;

  logic         last_position;
  logic         early_last;
  logic         missing_last;
  logic         subband_end;
  logic         beat_kept;
  logic         drop_end;
  logic         restart;
  logic         first_half;
  logic         word_done;
  logic         coupling;
  logic [7:0]   count_next;
  logic         dropping_next;
  logic         accept_now;
  logic         hold_next;
  logic [127:0] stored_beat;
  logic         low_clk;
  logic         high_clk;
  logic [127:0] low_half;
  logic [127:0] high_half;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid & s_axis_tready;
      port_last  <= s_axis_tlast;
    end
  end

  nsp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid & s_axis_tready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= s_axis_tdata;
  end

  // framing of the beat in the port register
  assign last_position = beat_count == LAST_POSITION;
  assign early_last    = port_valid & ~dropping & port_last & ~last_position;
  assign missing_last  = port_valid & ~dropping & ~port_last & last_position;
  assign subband_end   = port_valid & ~dropping & port_last & last_position;
  assign beat_kept     = port_valid & ~dropping & (port_last == last_position);
  assign drop_end      = port_valid & dropping & port_last;
  assign restart       = early_last | missing_last | drop_end;
  assign first_half    = ~beat_count[0];
  assign word_done     = beat_kept & beat_count[0];
  assign coupling      = ~beat_count[7];

  // The count wraps from 255 to 0 at the end of a subband.
  always_comb begin
    count_next = beat_count;
    if (beat_kept)
      count_next = beat_count + 8'd1;
    if (restart)
      count_next = 8'd0;
  end

  assign dropping_next = (dropping & ~drop_end) | missing_last;

  // Ready is registered, so it is decided one beat ahead. It falls only when
  // the beat after the one accepted now (or the next beat, if none is
  // accepted now) is beat 256 and the engine cannot start.
  assign accept_now = s_axis_tvalid & ready;

  always_comb begin
    if (accept_now)
      hold_next = ~dropping_next & ~s_axis_tlast & (count_next == LAST_POSITION - 8'd1);
    else
      hold_next = ~dropping_next & (count_next == LAST_POSITION);
  end

  // framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      ready      <= 1'b1;
      beat_count <= 8'd0;
      dropping   <= 1'b0;
      pair       <= 1'b0;
    end else begin
      ready      <= ~(hold_next & ~start_ready);
      beat_count <= count_next;
      dropping   <= dropping_next;
      if (subband_end)
        pair <= ~pair;
    end
  end

  // conjugate coupling words
  always_comb begin
    stored_beat = port_data;
    if (coupling) begin
      for (int element = 0; element < 4; element++) begin
        if (port_data[32*element+16 +: 16] == 16'h8000)
          stored_beat[32*element+16 +: 16] = 16'h7fff;
        else
          stored_beat[32*element+16 +: 16] = -port_data[32*element+16 +: 16];
      end
    end
  end

  // word assembly
  nsp_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (beat_kept & first_half),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  nsp_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= stored_beat;
  end

  always_ff @(posedge high_clk) begin
    high_half <= stored_beat;
  end

  assign write_data = {high_half, low_half};

  // buffer write and start
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable  <= 4'b0000;
      write_address <= 6'd0;
      frame_error   <= 1'b0;
      start         <= 1'b0;
      start_pair    <= 1'b0;
    end else begin
      write_enable <= 4'b0000;
      if (word_done) begin
        write_enable[{~coupling, pair}] <= 1'b1;
        write_address <= beat_count[6:1];
      end
      frame_error <= early_last | missing_last;
      start       <= subband_end;
      if (subband_end)
        start_pair <= pair;
    end
  end

  // handshake gated by reset after its register
  assign s_axis_tready = ready & ~rst;

endmodule
