// ----------------------------------------------------------------------------
// nsp_span.sv  span unit: Cholesky of M16 without lambda
// ----------------------------------------------------------------------------

module nsp_span (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_enable,

  input  logic              op_enable,
  input  logic [2:0]        op_kind,
  input  logic              op_first,
  input  logic              op_last,
  input  logic              op_product,
  input  logic [2:0]        op_e_row,
  input  logic [2:0]        op_e_column,
  input  logic [2:0]        op_b_row,
  input  logic [2:0]        op_b_column,
  input  logic [2:0]        op_write_row,
  input  logic [2:0]        op_write_column,

  input  logic [31:0]       gram_data,
  input  logic [15:0]       scalar_mantissa,
  input  logic [9:0]        scalar_exponent,

  output logic [3*44-1:0]   scalar_sources
);

  // --------------------------------------------------------------------------
  // Op kinds
  // --------------------------------------------------------------------------

  localparam logic [2:0] KIND_PIVOT  = 3'd0;
  localparam logic [2:0] KIND_CHOL   = 3'd1;
  localparam logic [2:0] KIND_COEF   = 3'd2;
  localparam logic [2:0] KIND_SQUARE = 3'd3;
  localparam logic [2:0] KIND_SCALE  = 3'd4;
  localparam logic [2:0] KIND_DIAG   = 3'd5;
  localparam logic [2:0] KIND_ROW    = 3'd6;

  localparam logic [1:0] A_ELEMENT = 2'd1;
  localparam logic [1:0] A_SCALAR  = 2'd2;
  localparam logic [1:0] A_SQUARE  = 2'd3;

  localparam logic [2:0] B_ZERO = 3'd0;
  localparam logic [2:0] B_WORD = 3'd1;
  localparam logic [2:0] B_ONE  = 3'd5;

  localparam logic [1:0] BASE_ZERO        = 2'd0;
  localparam logic [1:0] BASE_ACCUMULATOR = 2'd1;
  localparam logic [1:0] BASE_ADDEND      = 2'd2;

  localparam logic [1:0] DESTINATION_GRAM = 2'd2;

  // --------------------------------------------------------------------------
  // Scratch
  // --------------------------------------------------------------------------
  // Lower triangle S(r, c), r >= c: L16 below the diagonal until a row is
  // replaced by the coefficients and then by the row of T16.

  logic [7:0][7:0][31:0] entry;
  logic                  write_enable;
  logic [31:0]           write_data;
  logic [2:0]            write_row;
  logic [2:0]            write_column;

  for (genvar row = 0; row < 8; row++) begin : storage_row
    for (genvar column = 0; column < 8; column++) begin : storage_column
      if (column > row) begin : upper
        assign entry[row][column] = '0;
      end else begin : stored
        logic        hit;
        logic        entry_clock;
        logic [31:0] value;

        assign hit = write_enable && write_row == 3'(row) && write_column == 3'(column);

        nsp_clock_gate u_gate (
          .clk         (clk),
          .enable      (hit | rst),
          .test_enable (scan_enable),
          .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          if (rst) begin
            value <= '0;
          end else begin
            value <= write_data;
          end
        end

        assign entry[row][column] = value;
      end
    end
  end

  logic [2047:0] entry_flat;
  logic [31:0]   e_read;
  logic [31:0]   b_read;

  assign entry_flat = entry;
  assign e_read = entry_flat[{op_e_row, op_e_column}*32 +: 32];
  assign b_read = entry_flat[{op_b_row, op_b_column}*32 +: 32];

  // --------------------------------------------------------------------------
  // Operand A register and write address pipe
  // --------------------------------------------------------------------------
  // The lane writes back three cycles after the operand cycle.

  logic [31:0]     element_register;
  logic            element_clock;
  logic [2:0]      write_valid;
  logic [2:0][5:0] write_address;
  logic            address_clock;

  nsp_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (op_enable | rst),
    .test_enable (scan_enable),
    .gated_clk   (element_clock)
  );

  always_ff @(posedge element_clock) begin
    if (rst) begin
      element_register <= '0;
    end else begin
      element_register <= e_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[1:0], op_enable};
    end
  end

  nsp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (op_enable | (|write_valid[1:0]) | rst),
    .test_enable (scan_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (rst) begin
      write_address <= '0;
    end else begin
      write_address <= {write_address[1:0], op_write_row, op_write_column};
    end
  end

  assign write_row = write_address[2][5:3];
  assign write_column = write_address[2][2:0];

  // --------------------------------------------------------------------------
  // Op fields
  // --------------------------------------------------------------------------

  logic [1:0] a_source;
  logic       a_conjugate;
  logic [2:0] b_source;
  logic [1:0] base;
  logic       negate;
  logic       accumulate;
  logic       writeback;
  logic [6:0] shift;
  logic       shift_from_bus;
  logic       accumulator;

  always_comb begin
    a_source = A_ELEMENT;
    a_conjugate = 1'b0;
    b_source = B_WORD;
    base = op_first ? BASE_ZERO : BASE_ACCUMULATOR;
    negate = 1'b0;
    accumulate = 1'b1;
    writeback = op_last;
    shift = '0;
    shift_from_bus = 1'b0;
    accumulator = 1'b0;
    case (op_kind)
      KIND_PIVOT, KIND_CHOL: begin
        a_conjugate = 1'b1;
        b_source = op_product ? B_WORD : B_ZERO;
        base = op_first ? BASE_ADDEND : BASE_ACCUMULATOR;
        negate = 1'b1;
        writeback = op_last && op_kind == KIND_CHOL;
        shift = 7'd16;
      end
      KIND_COEF: begin
        shift = 7'd14;
      end
      KIND_SQUARE: begin
        a_source = A_SQUARE;
        writeback = 1'b0;
        accumulator = 1'b1;
      end
      KIND_SCALE, KIND_DIAG, KIND_ROW: begin
        a_source = A_SCALAR;
        b_source = op_kind == KIND_DIAG ? B_ONE : B_WORD;
        base = BASE_ZERO;
        negate = op_kind == KIND_ROW;
        accumulate = 1'b0;
        writeback = 1'b1;
        shift = op_kind == KIND_SCALE ? -7'sd8 : op_kind == KIND_DIAG ? -7'sd14 : -7'sd6;
        shift_from_bus = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Lane
  // --------------------------------------------------------------------------

  logic [2*32-1:0] write_elements;
  logic [1:0]      gram_write;

  nsp_lane #(
    .LANES (4)
  ) u_lane (
    .clk                 (clk),
    .rst                 (rst),
    .scan_enable         (scan_enable),
    .op_enable           (op_enable),
    .op_slot             (1'b0),
    .op_accumulator      (accumulator),
    .op_a_source         (a_source),
    .op_a_conjugate      (a_conjugate),
    .op_b_source         (b_source),
    .op_b_conjugate      (1'b0),
    .op_base             (base),
    .op_addend_source    (1'b1),
    .op_addend_conjugate (1'b0),
    .op_addend_shift     (5'd16),
    .op_addend_from_bus  (1'b0),
    .op_negate           (negate),
    .op_accumulate       (accumulate),
    .op_writeback        (writeback),
    .op_shift            (shift),
    .op_shift_from_bus   (shift_from_bus),
    .op_destination      (DESTINATION_GRAM),
    .word_elements       ({2{b_read}}),
    .gram_elements       ({2{gram_data}}),
    .gram_conjugate      (2'b00),
    .element_bus         (element_register),
    .element_conjugate   (1'b0),
    .scalar_mantissa     (scalar_mantissa),
    .scalar_exponent     (scalar_exponent),
    .scalar_one          (1'b0),
    .write_elements      (write_elements),
    .gram_data           (write_data),
    .gram_write          (gram_write),
    .scalar_sources      (scalar_sources)
  );

  assign write_enable = gram_write[0];

endmodule
