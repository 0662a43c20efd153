// ----------------------------------------------------------------------------
// nsp_booth_rows.sv  radix-4 Booth partial product rows
// ----------------------------------------------------------------------------

module nsp_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int DIGITS             = 9,
  parameter int WIDTH              = 34,
  parameter bit FOLD_OFFSET        = 1'b0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0][2:0]        digits,
  output logic [DIGITS:0][WIDTH-1:0]    rows,
  output logic [WIDTH-1:0]              offset
);

  localparam int M = MULTIPLICAND_WIDTH;

  // Each row carries its sign inverted, so the sum of the rows is the
  // product plus the sum of 2**(M + 2i). offset is minus that sum and must
  // be added once in a later tree. With FOLD_OFFSET the constant is placed
  // instead in the free upper bits of the last row, which saves a tree row,
  // and offset is zero.
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (M + 2 * digit < WIDTH) begin
        total = total + (WIDTH'(1) << (M + 2 * digit));
      end
    end
    return -total;
  endfunction

  for (genvar digit = 0; digit < DIGITS; digit++) begin : row
    logic [M:0] magnitude;
    logic [M:0] partial;
    logic [M:0] shifted;

    assign magnitude = digits[digit][0] ? {multiplicand[M-1], multiplicand}
                     : digits[digit][1] ? {multiplicand, 1'b0}
                     : '0;
    assign partial = magnitude ^ {(M + 1){digits[digit][2]}};
    assign shifted = {~partial[M], partial[M-1:0]};

    // previous digit's plus-one sits in the two free bits below this row
    if (digit == 0) begin : first
      assign rows[digit] = WIDTH'(shifted);
    end else begin : other
      assign rows[digit] = (WIDTH'(shifted) << (2 * digit))
                         | (WIDTH'(digits[digit-1][2]) << (2 * digit - 2));
    end
  end

  if (FOLD_OFFSET) begin : folded
    if (2 * DIGITS - 2 >= M) begin : overlap
      $error("FOLD_OFFSET needs the last row's sign bit below bit %0d", M);
    end
    assign rows[DIGITS] = sign_offset() | (WIDTH'(digits[DIGITS-1][2]) << (2 * DIGITS - 2));
    assign offset = '0;
  end else begin : separate
    assign rows[DIGITS] = WIDTH'(digits[DIGITS-1][2]) << (2 * DIGITS - 2);
    assign offset = sign_offset();
  end

endmodule
