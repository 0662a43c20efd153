// ----------------------------------------------------------------------------
// nsp_scalar.sv  scalar unit for norms and Householder scalars
// ----------------------------------------------------------------------------

module nsp_scalar #(
  parameter int LANES   = 4,
  parameter int SLOTS   = (8 + LANES - 1) / LANES,
  parameter int SOURCES = LANES * (SLOTS + 1) + 3,
  parameter int FLOATS  = 20
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_enable,

  input  logic                  command_valid,
  input  logic [3:0]            command_operation,
  input  logic [4:0]            command_destination,
  input  logic [FLOATS-1:0]     command_first,
  input  logic [FLOATS-1:0]     command_second,
  input  logic [FLOATS-1:0]     command_third,
  input  logic [SOURCES-1:0]    command_source,
  input  logic [9:0]            command_immediate,
  input  logic [3:0]            command_flags,

  input  logic [SOURCES*44-1:0] lane_registers,
  input  logic [25:0]           lambda,

  output logic [15:0]           fixed_mantissa,
  output logic [9:0]            fixed_exponent,
  output logic                  fixed_one,

  output logic [15:0]           span_mantissa,
  output logic [9:0]            span_exponent
);

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  localparam logic [3:0] OPERATION_CONVERT  = 4'd0;
  localparam logic [3:0] OPERATION_ADD      = 4'd1;
  localparam logic [3:0] OPERATION_SUB      = 4'd2;
  localparam logic [3:0] OPERATION_MUL      = 4'd3;
  localparam logic [3:0] OPERATION_RSQRT    = 4'd4;
  localparam logic [3:0] OPERATION_RECIP    = 4'd5;
  localparam logic [3:0] OPERATION_PICK     = 4'd6;
  localparam logic [3:0] OPERATION_SCALE    = 4'd7;
  localparam logic [3:0] OPERATION_MAX      = 4'd8;
  localparam logic [3:0] OPERATION_FIXED    = 4'd9;
  localparam logic [3:0] OPERATION_EXPONENT = 4'd10;
  localparam logic [3:0] OPERATION_IADD     = 4'd11;
  localparam logic [3:0] OPERATION_ILIMIT   = 4'd12;

  localparam int FLAG_NEGATE  = 0;
  localparam int FLAG_ZERO    = 1;
  localparam int FLAG_MINIMUM = 0;
  localparam int FLAG_INTEGER = 2;
  localparam int FLAG_TEST    = 3;

  localparam logic [25:0] ONE            = {8'd127, 18'h20000};
  localparam logic [25:0] ONE_OVER_ROOT2 = {8'd126, 18'd185363};
  localparam logic [25:0] LARGEST        = {8'd255, 18'h3ffff};

  logic issue_convert;
  logic issue_add;
  logic issue_sub;
  logic issue_mul;
  logic issue_table;
  logic issue_pick;
  logic issue_scale;
  logic issue_max;
  logic issue_fixed;
  logic issue_exponent;
  logic issue_iadd;
  logic issue_ilimit;

  assign issue_convert = command_valid && command_operation == OPERATION_CONVERT;
  assign issue_add = command_valid && command_operation == OPERATION_ADD;
  assign issue_sub = command_valid && command_operation == OPERATION_SUB;
  assign issue_mul = command_valid && command_operation == OPERATION_MUL;
  assign issue_table = command_valid
                    && (command_operation == OPERATION_RSQRT || command_operation == OPERATION_RECIP);
  assign issue_pick = command_valid && command_operation == OPERATION_PICK;
  assign issue_scale = command_valid && command_operation == OPERATION_SCALE;
  assign issue_max = command_valid && command_operation == OPERATION_MAX;
  assign issue_fixed = command_valid && command_operation == OPERATION_FIXED;
  assign issue_exponent = command_valid && command_operation == OPERATION_EXPONENT;
  assign issue_iadd = command_valid && command_operation == OPERATION_IADD;
  assign issue_ilimit = command_valid && command_operation == OPERATION_ILIMIT;

  // --------------------------------------------------------------------------
  // Register files
  // --------------------------------------------------------------------------
  // Float entries 0 to 3 read as zero, one, 1/sqrt(2) and lambda, and
  // integer entry 0 reads as zero.

  logic [FLOATS-1:0][25:0] float_file;
  logic [7:0][9:0]   integer_file;
  logic [25:0]       first;
  logic [25:0]       second;
  logic [25:0]       third;
  logic [9:0]        integer_first;
  logic [9:0]        integer_second;

  assign float_file[0] = '0;
  assign float_file[1] = ONE;
  assign float_file[2] = ONE_OVER_ROOT2;
  assign float_file[3] = lambda;
  assign integer_file[0] = '0;

  // Operand selects arrive one-hot, so a read is an AND-OR of the entries.
  function automatic logic [25:0] read_float(logic [FLOATS-1:0] select);
    logic [25:0] value;
    value = '0;
    for (int entry = 0; entry < FLOATS; entry++) begin
      value = value | (float_file[entry] & {26{select[entry]}});
    end
    return value;
  endfunction

  function automatic logic [9:0] read_integer(logic [7:0] select);
    logic [9:0] value;
    value = '0;
    for (int entry = 0; entry < 8; entry++) begin
      value = value | (integer_file[entry] & {10{select[entry]}});
    end
    return value;
  endfunction

  assign first = read_float(command_first);
  assign second = read_float(command_second);
  assign third = read_float(command_third);
  assign integer_first = read_integer(command_first[7:0]);
  assign integer_second = read_integer(command_second[7:0]);

  logic [17:0] first_mantissa;
  logic [7:0]  first_exponent;
  logic [17:0] second_mantissa;
  logic [7:0]  second_exponent;

  assign first_mantissa = first[17:0];
  assign first_exponent = first[25:18];
  assign second_mantissa = second[17:0];
  assign second_exponent = second[25:18];

  // --------------------------------------------------------------------------
  // One-cycle operations: pick, max, scale
  // --------------------------------------------------------------------------

  logic        max_first_not_below;
  logic [25:0] pick_result;
  logic [25:0] max_result;
  logic [11:0] scale_exponent;
  logic [25:0] scale_result;

  nsp_adder #(
    .WIDTH (26)
  ) u_max_compare (
    .first     (first),
    .second    (~second),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (max_first_not_below)
  );

  assign pick_result = third[17:0] == '0 ? second : first;
  assign max_result = max_first_not_below ? first : second;
  assign scale_exponent = {4'b0000, first_exponent} + 12'(signed'(integer_second))
                        + 12'(signed'(command_immediate));

  always_comb begin
    if (first_mantissa == '0) begin
      scale_result = '0;
    end else if (signed'(scale_exponent) > 12'sd255) begin
      scale_result = LARGEST;
    end else if (signed'(scale_exponent) < 12'sd0) begin
      scale_result = '0;
    end else begin
      scale_result = {scale_exponent[7:0], first_mantissa};
    end
  end

  // --------------------------------------------------------------------------
  // One-cycle operations: integer exponent arithmetic
  // --------------------------------------------------------------------------

  logic [9:0] exponent_result;
  logic [9:0] iadd_term;
  logic [9:0] iadd_shifted;
  logic [9:0] iadd_result;
  logic [9:0] ilimit_result;
  logic       ilimit_below;

  always_comb begin
    if (command_flags[FLAG_ZERO] && first_mantissa == '0) begin
      exponent_result = '0;
    end else if (command_flags[FLAG_NEGATE]) begin
      exponent_result = command_immediate - {2'b00, first_exponent};
    end else begin
      exponent_result = command_immediate + {2'b00, first_exponent};
    end
  end

  assign iadd_term = command_flags[FLAG_NEGATE] ? -integer_second : integer_second;

  always_comb begin
    case (command_flags[3:2])
      2'd0:    iadd_shifted = iadd_term;
      2'd1:    iadd_shifted = {iadd_term[8:0], 1'b0};
      2'd2:    iadd_shifted = {iadd_term[7:0], 2'b00};
      default: iadd_shifted = {iadd_term[9], iadd_term[9:1]};
    endcase
  end

  assign iadd_result = integer_first + iadd_shifted + command_immediate;
  assign ilimit_below = signed'(integer_first) < signed'(command_immediate);
  assign ilimit_result = ilimit_below ^ command_flags[FLAG_MINIMUM] ? command_immediate : integer_first;

  // --------------------------------------------------------------------------
  // Conversion from a lane register, stage 1: select and leading zeros
  // --------------------------------------------------------------------------

  logic [43:0] convert_value;
  logic [5:0]  convert_zeros;

  always_comb begin
    convert_value = '0;
    for (int source = 0; source < SOURCES; source++) begin
      convert_value = convert_value | (lane_registers[source*44 +: 44] & {44{command_source[source]}});
    end
  end

  always_comb begin
    convert_zeros = 6'd42;
    for (int bit_index = 0; bit_index < 43; bit_index++) begin
      if (convert_value[bit_index]) begin
        convert_zeros = 6'(42 - bit_index);
      end
    end
  end

  logic        stage1_convert_valid;
  logic [4:0]  stage1_convert_destination;
  logic [42:0] stage1_convert_value;
  logic [5:0]  stage1_convert_zeros;
  logic [9:0]  stage1_convert_offset;
  logic        stage1_convert_zero;
  logic        stage1_convert_clock;

  nsp_clock_gate u_stage1_convert_gate (
    .clk         (clk),
    .enable      (issue_convert | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage1_convert_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_convert_valid <= 1'b0;
      stage1_convert_destination <= '0;
    end else begin
      stage1_convert_valid <= issue_convert;
      stage1_convert_destination <= command_destination;
    end
  end

  always_ff @(posedge stage1_convert_clock) begin
    if (rst) begin
      stage1_convert_value <= '0;
      stage1_convert_zeros <= '0;
      stage1_convert_offset <= '0;
      stage1_convert_zero <= 1'b1;
    end else begin
      stage1_convert_value <= convert_value[42:0];
      stage1_convert_zeros <= convert_zeros;
      stage1_convert_offset <= command_immediate;
      stage1_convert_zero <= convert_value[43] || convert_value[42:0] == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Conversion from a lane register, stage 2: normalization
  // --------------------------------------------------------------------------

  logic [42:0] convert_normalized;
  logic [10:0] convert_exponent;
  logic [25:0] convert_result;

  assign convert_normalized = stage1_convert_value << stage1_convert_zeros;
  assign convert_exponent = 11'sd169 + 11'(signed'(stage1_convert_offset)) - 11'(stage1_convert_zeros);

  always_comb begin
    if (stage1_convert_zero) begin
      convert_result = '0;
    end else if (signed'(convert_exponent) > 11'sd255) begin
      convert_result = LARGEST;
    end else if (signed'(convert_exponent) < 11'sd0) begin
      convert_result = '0;
    end else begin
      convert_result = {convert_exponent[7:0], convert_normalized[42:25]};
    end
  end

  // --------------------------------------------------------------------------
  // Addition, stage 1: exponent comparison and alignment
  // --------------------------------------------------------------------------

  logic [8:0]  add_first_ahead;
  logic [8:0]  add_second_ahead;
  logic        add_first_larger;
  logic [17:0] add_second_aligned;
  logic [17:0] add_first_aligned;

  nsp_adder #(
    .WIDTH (9)
  ) u_add_first_ahead (
    .first     ({1'b0, first_exponent}),
    .second    ({1'b1, ~second_exponent}),
    .carry_in  (1'b1),
    .sum       (add_first_ahead),
    .carry_out ()
  );

  nsp_adder #(
    .WIDTH (9)
  ) u_add_second_ahead (
    .first     ({1'b0, second_exponent}),
    .second    ({1'b1, ~first_exponent}),
    .carry_in  (1'b1),
    .sum       (add_second_ahead),
    .carry_out ()
  );

  assign add_second_aligned = add_first_ahead[7:5] != 3'd0 ? '0 : second_mantissa >> add_first_ahead[4:0];
  assign add_first_aligned = add_second_ahead[7:5] != 3'd0 ? '0 : first_mantissa >> add_second_ahead[4:0];
  assign add_first_larger = ~add_first_ahead[8];

  logic        stage1_add_valid;
  logic [4:0]  stage1_add_destination;
  logic [17:0] stage1_add_larger;
  logic [17:0] stage1_add_smaller;
  logic [7:0]  stage1_add_exponent;
  logic        stage1_add_clock;

  nsp_clock_gate u_stage1_add_gate (
    .clk         (clk),
    .enable      (issue_add | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage1_add_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_add_valid <= 1'b0;
      stage1_add_destination <= '0;
    end else begin
      stage1_add_valid <= issue_add;
      stage1_add_destination <= command_destination;
    end
  end

  always_ff @(posedge stage1_add_clock) begin
    if (rst) begin
      stage1_add_larger <= '0;
      stage1_add_smaller <= '0;
      stage1_add_exponent <= '0;
    end else begin
      stage1_add_larger <= add_first_larger ? first_mantissa : second_mantissa;
      stage1_add_smaller <= add_first_larger ? add_second_aligned : add_first_aligned;
      stage1_add_exponent <= add_first_larger ? first_exponent : second_exponent;
    end
  end

  // --------------------------------------------------------------------------
  // Addition, stage 2: sum and normalization
  // --------------------------------------------------------------------------

  logic [17:0] add_sum;
  logic        add_carry;
  logic [25:0] add_result;

  nsp_adder #(
    .WIDTH (18)
  ) u_add_sum (
    .first     (stage1_add_larger),
    .second    (stage1_add_smaller),
    .carry_in  (1'b0),
    .sum       (add_sum),
    .carry_out (add_carry)
  );

  always_comb begin
    if (add_carry && stage1_add_exponent == 8'hff) begin
      add_result = LARGEST;
    end else if (add_carry) begin
      add_result = {stage1_add_exponent + 8'd1, add_carry, add_sum[17:1]};
    end else begin
      add_result = {stage1_add_exponent, add_sum};
    end
  end

  // --------------------------------------------------------------------------
  // Subtraction, stage 1: comparison and alignment
  // --------------------------------------------------------------------------

  // With one guard bit the difference is floor(2 (a - b)) in units of the
  // last place of a, so truncating it after normalization is exact.
  logic [8:0]  sub_distance;
  logic        sub_second_not_below;
  logic [18:0] sub_aligned;
  logic        sub_sticky;

  nsp_adder #(
    .WIDTH (9)
  ) u_sub_distance (
    .first     ({1'b0, first_exponent}),
    .second    ({1'b1, ~second_exponent}),
    .carry_in  (1'b1),
    .sum       (sub_distance),
    .carry_out ()
  );

  // second - first without a borrow means first <= second
  nsp_adder #(
    .WIDTH (26)
  ) u_sub_compare (
    .first     (second),
    .second    (~first),
    .carry_in  (1'b1),
    .sum       (),
    .carry_out (sub_second_not_below)
  );

  always_comb begin
    if (sub_distance[7:5] != 3'd0) begin
      sub_aligned = '0;
      sub_sticky = second_mantissa != '0;
    end else begin
      sub_aligned = {second_mantissa, 1'b0} >> sub_distance[4:0];
      sub_sticky = ({second_mantissa, 1'b0} & ~(19'h7ffff << sub_distance[4:0])) != '0;
    end
  end

  logic        stage1_sub_valid;
  logic [4:0]  stage1_sub_destination;
  logic [17:0] stage1_sub_minuend;
  logic [18:0] stage1_sub_aligned;
  logic        stage1_sub_sticky;
  logic [7:0]  stage1_sub_exponent;
  logic        stage1_sub_zero;
  logic        stage1_sub_clock;

  nsp_clock_gate u_stage1_sub_gate (
    .clk         (clk),
    .enable      (issue_sub | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage1_sub_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_sub_valid <= 1'b0;
      stage1_sub_destination <= '0;
    end else begin
      stage1_sub_valid <= issue_sub;
      stage1_sub_destination <= command_destination;
    end
  end

  always_ff @(posedge stage1_sub_clock) begin
    if (rst) begin
      stage1_sub_minuend <= '0;
      stage1_sub_aligned <= '0;
      stage1_sub_sticky <= 1'b0;
      stage1_sub_exponent <= '0;
      stage1_sub_zero <= 1'b1;
    end else begin
      stage1_sub_minuend <= first_mantissa;
      stage1_sub_aligned <= sub_aligned;
      stage1_sub_sticky <= sub_sticky;
      stage1_sub_exponent <= first_exponent;
      stage1_sub_zero <= sub_second_not_below;
    end
  end

  // --------------------------------------------------------------------------
  // Subtraction, stage 2: difference
  // --------------------------------------------------------------------------

  logic [18:0] sub_difference;

  nsp_adder #(
    .WIDTH (19)
  ) u_sub_difference (
    .first     ({stage1_sub_minuend, 1'b0}),
    .second    (~stage1_sub_aligned),
    .carry_in  (~stage1_sub_sticky),
    .sum       (sub_difference),
    .carry_out ()
  );

  logic        stage2_sub_valid;
  logic [4:0]  stage2_sub_destination;
  logic [18:0] stage2_sub_difference;
  logic [7:0]  stage2_sub_exponent;
  logic        stage2_sub_zero;
  logic        stage2_sub_clock;

  nsp_clock_gate u_stage2_sub_gate (
    .clk         (clk),
    .enable      (stage1_sub_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage2_sub_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_sub_valid <= 1'b0;
      stage2_sub_destination <= '0;
    end else begin
      stage2_sub_valid <= stage1_sub_valid;
      stage2_sub_destination <= stage1_sub_destination;
    end
  end

  always_ff @(posedge stage2_sub_clock) begin
    if (rst) begin
      stage2_sub_difference <= '0;
      stage2_sub_exponent <= '0;
      stage2_sub_zero <= 1'b1;
    end else begin
      stage2_sub_difference <= sub_difference;
      stage2_sub_exponent <= stage1_sub_exponent;
      stage2_sub_zero <= stage1_sub_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Subtraction, stage 3: normalization
  // --------------------------------------------------------------------------

  logic [4:0]  sub_zeros;
  logic [18:0] sub_normalized;
  logic [8:0]  sub_exponent;
  logic [25:0] sub_result;

  always_comb begin
    sub_zeros = 5'd18;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (stage2_sub_difference[bit_index]) begin
        sub_zeros = 5'(18 - bit_index);
      end
    end
  end

  assign sub_normalized = stage2_sub_difference << sub_zeros;
  assign sub_exponent = {1'b0, stage2_sub_exponent} - 9'(sub_zeros);

  always_comb begin
    if (stage2_sub_zero || sub_exponent[8]) begin
      sub_result = '0;
    end else begin
      sub_result = {sub_exponent[7:0], sub_normalized[18:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Multiplication, stage 1: Booth digits of the multiplier
  // --------------------------------------------------------------------------

  logic [9:0][2:0] mul_digits;
  logic [9:0]      mul_exponent;

  nsp_booth_encoder #(
    .WIDTH (20)
  ) u_mul_encoder (
    .multiplier ({2'b00, second_mantissa}),
    .digits     (mul_digits)
  );

  // exponent when the product has its leading one at bit 34
  assign mul_exponent = {2'b00, first_exponent} + {2'b00, second_exponent} - 10'd127;

  logic            stage1_mul_valid;
  logic [4:0]      stage1_mul_destination;
  logic [17:0]     stage1_mul_multiplicand;
  logic [9:0][2:0] stage1_mul_digits;
  logic [9:0]      stage1_mul_exponent;
  logic            stage1_mul_zero;
  logic            stage1_mul_clock;

  nsp_clock_gate u_stage1_mul_gate (
    .clk         (clk),
    .enable      (issue_mul | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage1_mul_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_mul_valid <= 1'b0;
      stage1_mul_destination <= '0;
    end else begin
      stage1_mul_valid <= issue_mul;
      stage1_mul_destination <= command_destination;
    end
  end

  always_ff @(posedge stage1_mul_clock) begin
    if (rst) begin
      stage1_mul_multiplicand <= '0;
      stage1_mul_digits <= '0;
      stage1_mul_exponent <= '0;
      stage1_mul_zero <= 1'b1;
    end else begin
      stage1_mul_multiplicand <= first_mantissa;
      stage1_mul_digits <= mul_digits;
      stage1_mul_exponent <= mul_exponent;
      stage1_mul_zero <= first_mantissa == '0 || second_mantissa == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplication, stage 2: partial products compressed to carry-save
  // --------------------------------------------------------------------------

  logic [10:0][35:0] mul_rows;
  logic [35:0]       mul_offset;
  logic [1:0][35:0]  mul_carry_save;

  nsp_booth_rows #(
    .MULTIPLICAND_WIDTH (19),
    .DIGITS             (10),
    .WIDTH              (36)
  ) u_mul_rows (
    .multiplicand ({1'b0, stage1_mul_multiplicand}),
    .digits       (stage1_mul_digits),
    .rows         (mul_rows),
    .offset       (mul_offset)
  );

  nsp_compressor #(
    .ROWS  (12),
    .WIDTH (36)
  ) u_mul_tree (
    .rows   ({mul_offset, mul_rows}),
    .result (mul_carry_save)
  );

  logic             stage2_mul_valid;
  logic [4:0]       stage2_mul_destination;
  logic [1:0][35:0] stage2_mul_carry_save;
  logic [7:0]       stage2_mul_exponent;
  logic             stage2_mul_zero;
  logic             stage2_mul_low_over;
  logic             stage2_mul_low_under;
  logic             stage2_mul_high_over;
  logic             stage2_mul_high_under;
  logic             stage2_mul_clock;

  nsp_clock_gate u_stage2_mul_gate (
    .clk         (clk),
    .enable      (stage1_mul_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage2_mul_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_mul_valid <= 1'b0;
      stage2_mul_destination <= '0;
    end else begin
      stage2_mul_valid <= stage1_mul_valid;
      stage2_mul_destination <= stage1_mul_destination;
    end
  end

  // range flags for both leading-one positions of the product
  always_ff @(posedge stage2_mul_clock) begin
    if (rst) begin
      stage2_mul_carry_save <= '0;
      stage2_mul_exponent <= '0;
      stage2_mul_zero <= 1'b1;
      stage2_mul_low_over <= 1'b0;
      stage2_mul_low_under <= 1'b0;
      stage2_mul_high_over <= 1'b0;
      stage2_mul_high_under <= 1'b0;
    end else begin
      stage2_mul_carry_save <= mul_carry_save;
      stage2_mul_exponent <= stage1_mul_exponent[7:0];
      stage2_mul_zero <= stage1_mul_zero;
      stage2_mul_low_over <= ~stage1_mul_exponent[9] & stage1_mul_exponent[8];
      stage2_mul_low_under <= stage1_mul_exponent[9];
      stage2_mul_high_over <= ~stage1_mul_exponent[9]
                            & (stage1_mul_exponent[8] | stage1_mul_exponent[7:0] == 8'hff);
      stage2_mul_high_under <= stage1_mul_exponent[9] & stage1_mul_exponent != 10'h3ff;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplication, stage 3: carry-propagate add and normalization
  // --------------------------------------------------------------------------

  logic [35:0] mul_product;
  logic [25:0] mul_result;

  nsp_adder #(
    .WIDTH (36)
  ) u_mul_sum (
    .first     (stage2_mul_carry_save[0]),
    .second    (stage2_mul_carry_save[1]),
    .carry_in  (1'b0),
    .sum       (mul_product),
    .carry_out ()
  );

  always_comb begin
    if (stage2_mul_zero) begin
      mul_result = '0;
    end else if (mul_product[35]) begin
      if (stage2_mul_high_over) begin
        mul_result = LARGEST;
      end else if (stage2_mul_high_under) begin
        mul_result = '0;
      end else begin
        mul_result = {stage2_mul_exponent + 8'd1, mul_product[35:18]};
      end
    end else begin
      if (stage2_mul_low_over) begin
        mul_result = LARGEST;
      end else if (stage2_mul_low_under) begin
        mul_result = '0;
      end else begin
        mul_result = {stage2_mul_exponent, mul_product[34:17]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal and reciprocal square root, stage 1: table
  // --------------------------------------------------------------------------

  // Segment point A = 129 + 2 * segment over 128. Entries are
  // {c0[23:0], c1[16:0], c2[9:0]}, rounded to nearest, as in the model.
  function automatic logic [63:0] square_root(logic [63:0] value);
    logic [63:0] root;
    logic [63:0] remainder;
    logic [63:0] trial;
    root = '0;
    remainder = value;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      trial = (root << (bit_index + 1)) + (64'd1 << (2 * bit_index));
      if (remainder >= trial) begin
        remainder = remainder - trial;
        root = root | (64'd1 << bit_index);
      end
    end
    return root;
  endfunction

  function automatic logic [63:0] round_division(logic [63:0] numerator, logic [63:0] denominator);
    return (2 * numerator + denominator) / (2 * denominator);
  endfunction

  function automatic logic [63:0] round_root(logic [63:0] numerator, logic [63:0] denominator);
    return (square_root((4 * numerator) / denominator) + 1) >> 1;
  endfunction

  function automatic logic [3*64*51-1:0] build_table();
    logic [3*64*51-1:0] entries;
    logic [63:0] point;
    logic [63:0] c0;
    logic [63:0] c1;
    logic [63:0] c2;
    for (int function_index = 0; function_index < 3; function_index++) begin
      for (int segment = 0; segment < 64; segment++) begin
        point = 64'(129 + 2 * segment);
        if (function_index == 0) begin
          c0 = round_division(64'd1 << 31, point);
          c1 = round_division(64'd1 << 31, point * point);
          c2 = round_division(64'd1 << 31, point * point * point);
        end else if (function_index == 1) begin
          c0 = round_root(64'd1 << 55, point);
          c1 = round_root(64'd1 << 53, point * point * point);
          c2 = round_root(64'd9 << 49, point * point * point * point * point);
        end else begin
          c0 = round_root(64'd1 << 54, point);
          c1 = round_root(64'd1 << 52, point * point * point);
          c2 = round_root(64'd9 << 48, point * point * point * point * point);
        end
        entries[(function_index*64+segment)*51 +: 51] = {c0[23:0], c1[16:0], c2[9:0]};
      end
    end
    return entries;
  endfunction

  localparam logic [3*64*51-1:0] TABLE = build_table();

  logic [1:0] table_select;
  logic [8:0] table_exponent;

  // recip, rsqrt of an even unbiased exponent, rsqrt of an odd one
  assign table_select = command_operation == OPERATION_RECIP ? 2'd0
                      : first_exponent[0] ? 2'd1
                      : 2'd2;

  // result exponent before the carry of the sum
  always_comb begin
    if (command_operation == OPERATION_RECIP) begin
      table_exponent = 9'd253 - {1'b0, first_exponent};
    end else if (first_exponent[0]) begin
      table_exponent = 9'((9'd379 - {1'b0, first_exponent}) >> 1);
    end else begin
      table_exponent = 9'((9'd380 - {1'b0, first_exponent}) >> 1);
    end
  end

  logic        stage1_table_valid;
  logic [4:0]  stage1_table_destination;
  logic [50:0] stage1_table_entry;
  logic [10:0] stage1_table_delta;
  logic [8:0]  stage1_table_exponent;
  logic        stage1_table_zero;
  logic        stage1_table_clock;

  nsp_clock_gate u_stage1_table_gate (
    .clk         (clk),
    .enable      (issue_table | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage1_table_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_table_valid <= 1'b0;
      stage1_table_destination <= '0;
    end else begin
      stage1_table_valid <= issue_table;
      stage1_table_destination <= command_destination;
    end
  end

  always_ff @(posedge stage1_table_clock) begin
    if (rst) begin
      stage1_table_entry <= '0;
      stage1_table_delta <= '0;
      stage1_table_exponent <= '0;
      stage1_table_zero <= 1'b1;
    end else begin
      stage1_table_entry <= TABLE[{table_select, first_mantissa[16:11]}*51 +: 51];
      stage1_table_delta <= {~first_mantissa[10], first_mantissa[9:0]};
      stage1_table_exponent <= table_exponent;
      stage1_table_zero <= first_mantissa == '0;
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal and reciprocal square root, stage 2: delta squared and slope
  // --------------------------------------------------------------------------

  logic [23:0]      table_c0;
  logic [16:0]      table_c1;
  logic [9:0]       table_c2;
  logic [5:0][2:0]  delta_digits;
  logic [5:0][2:0]  negated_digits;
  logic [6:0][20:0] square_rows;
  logic [20:0]      square_offset;
  logic [1:0][20:0] square_carry_save;
  logic [20:0]      square;
  logic [6:0][34:0] slope_rows;
  logic [34:0]      slope_offset;
  logic [1:0][34:0] slope_carry_save;

  assign table_c0 = stage1_table_entry[50:27];
  assign table_c1 = stage1_table_entry[26:10];
  assign table_c2 = stage1_table_entry[9:0];

  nsp_booth_encoder #(
    .WIDTH (12)
  ) u_delta_encoder (
    .multiplier ({stage1_table_delta[10], stage1_table_delta}),
    .digits     (delta_digits)
  );

  // delta squared, exact
  nsp_booth_rows #(
    .MULTIPLICAND_WIDTH (11),
    .DIGITS             (6),
    .WIDTH              (21)
  ) u_square_rows (
    .multiplicand (stage1_table_delta),
    .digits       (delta_digits),
    .rows         (square_rows),
    .offset       (square_offset)
  );

  nsp_compressor #(
    .ROWS  (8),
    .WIDTH (21)
  ) u_square_tree (
    .rows   ({square_offset, square_rows}),
    .result (square_carry_save)
  );

  nsp_adder #(
    .WIDTH (21)
  ) u_square_sum (
    .first     (square_carry_save[0]),
    .second    (square_carry_save[1]),
    .carry_in  (1'b0),
    .sum       (square),
    .carry_out ()
  );

  // minus c1 times delta, as c1 times the negated digits
  for (genvar digit = 0; digit < 6; digit++) begin : negate
    assign negated_digits[digit] = {~delta_digits[digit][2], delta_digits[digit][1:0]};
  end

  nsp_booth_rows #(
    .MULTIPLICAND_WIDTH (18),
    .DIGITS             (6),
    .WIDTH              (35)
  ) u_slope_rows (
    .multiplicand ({1'b0, table_c1}),
    .digits       (negated_digits),
    .rows         (slope_rows),
    .offset       (slope_offset)
  );

  nsp_compressor #(
    .ROWS  (8),
    .WIDTH (35)
  ) u_slope_tree (
    .rows   ({slope_offset, slope_rows}),
    .result (slope_carry_save)
  );

  logic             stage2_table_valid;
  logic [4:0]       stage2_table_destination;
  logic [23:0]      stage2_table_c0;
  logic [9:0]       stage2_table_c2;
  logic [10:0]      stage2_table_square;
  logic [1:0][34:0] stage2_table_slope;
  logic [8:0]       stage2_table_exponent;
  logic             stage2_table_zero;
  logic             stage2_table_clock;

  nsp_clock_gate u_stage2_table_gate (
    .clk         (clk),
    .enable      (stage1_table_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage2_table_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_table_valid <= 1'b0;
      stage2_table_destination <= '0;
    end else begin
      stage2_table_valid <= stage1_table_valid;
      stage2_table_destination <= stage1_table_destination;
    end
  end

  always_ff @(posedge stage2_table_clock) begin
    if (rst) begin
      stage2_table_c0 <= '0;
      stage2_table_c2 <= '0;
      stage2_table_square <= '0;
      stage2_table_slope <= '0;
      stage2_table_exponent <= '0;
      stage2_table_zero <= 1'b1;
    end else begin
      stage2_table_c0 <= table_c0;
      stage2_table_c2 <= table_c2;
      stage2_table_square <= square[20:10];
      stage2_table_slope <= slope_carry_save;
      stage2_table_exponent <= stage1_table_exponent;
      stage2_table_zero <= stage1_table_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal and reciprocal square root, stage 3: sum in carry-save
  // --------------------------------------------------------------------------

  logic [5:0][2:0]  curve_digits;
  logic [6:0][34:0] curve_rows;
  logic [34:0]      curve_offset;
  logic [1:0][34:0] table_carry_save;

  nsp_booth_encoder #(
    .WIDTH (12)
  ) u_square_encoder (
    .multiplier ({1'b0, stage2_table_square}),
    .digits     (curve_digits)
  );

  nsp_booth_rows #(
    .MULTIPLICAND_WIDTH (11),
    .DIGITS             (6),
    .WIDTH              (35)
  ) u_curve_rows (
    .multiplicand ({1'b0, stage2_table_c2}),
    .digits       (curve_digits),
    .rows         (curve_rows),
    .offset       (curve_offset)
  );

  // rounding constant joins the Booth offset
  nsp_compressor #(
    .ROWS  (11),
    .WIDTH (35)
  ) u_table_tree (
    .rows   ({curve_offset + 35'h8000, curve_rows, stage2_table_slope,
              {1'b0, stage2_table_c0, 10'd0}}),
    .result (table_carry_save)
  );

  logic             stage3_table_valid;
  logic [4:0]       stage3_table_destination;
  logic [1:0][34:0] stage3_table_carry_save;
  logic [8:0]       stage3_table_exponent;
  logic             stage3_table_zero;
  logic             stage3_table_clock;

  nsp_clock_gate u_stage3_table_gate (
    .clk         (clk),
    .enable      (stage2_table_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage3_table_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_table_valid <= 1'b0;
      stage3_table_destination <= '0;
    end else begin
      stage3_table_valid <= stage2_table_valid;
      stage3_table_destination <= stage2_table_destination;
    end
  end

  always_ff @(posedge stage3_table_clock) begin
    if (rst) begin
      stage3_table_carry_save <= '0;
      stage3_table_exponent <= '0;
      stage3_table_zero <= 1'b1;
    end else begin
      stage3_table_carry_save <= table_carry_save;
      stage3_table_exponent <= stage2_table_exponent;
      stage3_table_zero <= stage2_table_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal and reciprocal square root, stage 4: sum and normalization
  // --------------------------------------------------------------------------

  logic [34:0] table_sum;
  logic [8:0]  table_result_exponent;
  logic [25:0] table_result;

  nsp_adder #(
    .WIDTH (35)
  ) u_table_sum (
    .first     (stage3_table_carry_save[0]),
    .second    (stage3_table_carry_save[1]),
    .carry_in  (1'b0),
    .sum       (table_sum),
    .carry_out ()
  );

  assign table_result_exponent = stage3_table_exponent + 9'(table_sum[34]);

  // Only a reciprocal of an exponent of 254 or 255 leaves the range, and it
  // wraps below zero.
  always_comb begin
    if (stage3_table_zero || table_result_exponent[8]) begin
      table_result = '0;
    end else if (table_sum[34]) begin
      table_result = {table_result_exponent[7:0], table_sum[34:17]};
    end else begin
      table_result = {table_result_exponent[7:0], table_sum[33:16]};
    end
  end

  // --------------------------------------------------------------------------
  // Register file write
  // --------------------------------------------------------------------------
  // Results of different latencies can arrive together. The one from the
  // latest command takes the entry.

  logic        write_one;
  logic [25:0] result_one;
  logic        write_two;
  logic [4:0]  destination_two;
  logic [25:0] result_two;
  logic        write_three;
  logic [4:0]  destination_three;
  logic [25:0] result_three;

  assign write_one = issue_pick | issue_scale | issue_max;
  assign result_one = issue_pick ? pick_result : issue_scale ? scale_result : max_result;
  assign write_two = stage1_convert_valid | stage1_add_valid;
  assign destination_two = stage1_convert_valid ? stage1_convert_destination : stage1_add_destination;
  assign result_two = stage1_convert_valid ? convert_result : add_result;
  assign write_three = stage2_sub_valid | stage2_mul_valid;
  assign destination_three = stage2_sub_valid ? stage2_sub_destination : stage2_mul_destination;
  assign result_three = stage2_sub_valid ? sub_result : mul_result;

  for (genvar entry = 4; entry < FLOATS; entry++) begin : float_entry
    logic        hit_one;
    logic        hit_two;
    logic        hit_three;
    logic        hit_four;
    logic        entry_clock;
    logic [25:0] scalar_register;

    assign hit_one = write_one && command_destination == 5'(entry);
    assign hit_two = write_two && destination_two == 5'(entry);
    assign hit_three = write_three && destination_three == 5'(entry);
    assign hit_four = stage3_table_valid && stage3_table_destination == 5'(entry);

    nsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit_one | hit_two | hit_three | hit_four | rst),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        scalar_register <= '0;
      end else if (hit_one) begin
        scalar_register <= result_one;
      end else if (hit_two) begin
        scalar_register <= result_two;
      end else if (hit_three) begin
        scalar_register <= result_three;
      end else begin
        scalar_register <= table_result;
      end
    end

    assign float_file[entry] = scalar_register;
  end

  logic       integer_write;
  logic [9:0] integer_result;

  assign integer_write = issue_exponent | issue_iadd | issue_ilimit;
  assign integer_result = issue_exponent ? exponent_result
                        : issue_iadd ? iadd_result
                        : ilimit_result;

  for (genvar entry = 1; entry < 8; entry++) begin : integer_entry
    logic       hit;
    logic       entry_clock;
    logic [9:0] exponent_register;

    assign hit = integer_write && command_destination == 5'(entry);

    nsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit | rst),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        exponent_register <= '0;
      end else begin
        exponent_register <= integer_result;
      end
    end

    assign integer_file[entry] = exponent_register;
  end

  // --------------------------------------------------------------------------
  // Conversion to a lane operand
  // --------------------------------------------------------------------------

  logic [14:0] fixed_truncated;
  logic        fixed_round;
  logic        fixed_carry;
  logic [15:0] fixed_magnitude;
  logic [15:0] fixed_value;
  logic [9:0]  fixed_result_exponent;
  logic        fixed_negate;
  logic        fixed_zero;

  // With FLAG_ZERO a zero third operand puts zero on the bus (weak pivot).
  assign fixed_negate = command_flags[FLAG_NEGATE];
  assign fixed_zero = first_mantissa == '0 || (command_flags[FLAG_ZERO] && third[17:0] == '0);
  assign fixed_truncated = first_mantissa[17:3];
  assign fixed_round = first_mantissa[2] & ((first_mantissa[1:0] != 2'd0) | first_mantissa[3]);
  assign fixed_carry = fixed_truncated == 15'h7fff && fixed_round;

  // A negated mantissa is the inverted truncation plus the inverted round
  // bit, so one adder serves both signs.
  assign fixed_magnitude = {1'b0, fixed_truncated} ^ {16{fixed_negate}};

  nsp_adder #(
    .WIDTH (16)
  ) u_fixed_round (
    .first     (fixed_magnitude),
    .second    (16'd0),
    .carry_in  (fixed_round ^ fixed_negate),
    .sum       (fixed_value),
    .carry_out ()
  );

  always_comb begin
    if (command_flags[FLAG_INTEGER]) begin
      fixed_result_exponent = integer_second + command_immediate;
    end else if (fixed_zero) begin
      fixed_result_exponent = '0;
    end else begin
      fixed_result_exponent = 10'({2'b00, first_exponent} - 10'd141 + 10'(fixed_carry));
    end
  end

  logic [15:0] fixed_next;
  logic        lane_bus;
  logic        span_bus;
  logic        fixed_clock;
  logic        span_clock;

  // destination 1 loads the span unit's bus instead of the lanes' bus
  assign lane_bus = issue_fixed && command_destination != 5'd1;
  assign span_bus = issue_fixed && command_destination == 5'd1;

  always_comb begin
    if (fixed_zero || command_flags[FLAG_INTEGER]) begin
      fixed_next = '0;
    end else if (fixed_carry) begin
      fixed_next = fixed_negate ? -16'sd16384 : 16'sd16384;
    end else begin
      fixed_next = fixed_value;
    end
  end

  nsp_clock_gate u_fixed_gate (
    .clk         (clk),
    .enable      (lane_bus | rst),
    .test_enable (scan_enable),
    .gated_clk   (fixed_clock)
  );

  always_ff @(posedge fixed_clock) begin
    if (rst) begin
      fixed_mantissa <= '0;
      fixed_exponent <= '0;
      fixed_one <= 1'b0;
    end else begin
      fixed_mantissa <= fixed_next;
      fixed_exponent <= fixed_result_exponent;
      fixed_one <= command_flags[FLAG_TEST] && third[17:0] == '0;
    end
  end

  nsp_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (span_bus | rst),
    .test_enable (scan_enable),
    .gated_clk   (span_clock)
  );

  always_ff @(posedge span_clock) begin
    if (rst) begin
      span_mantissa <= '0;
      span_exponent <= '0;
    end else begin
      span_mantissa <= fixed_next;
      span_exponent <= fixed_result_exponent;
    end
  end

endmodule
