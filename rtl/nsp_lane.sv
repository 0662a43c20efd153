// ----------------------------------------------------------------------------
// nsp_lane.sv  complex multiply-accumulate lane
// ----------------------------------------------------------------------------

module nsp_lane #(
  parameter int LANES     = 4,
  parameter int SLOTS     = (8 + LANES - 1) / LANES,
  parameter int SLOT_BITS = SLOTS > 1 ? $clog2(SLOTS) : 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_enable,

  input  logic                     op_enable,
  input  logic [SLOT_BITS-1:0]     op_slot,
  input  logic [SLOT_BITS-1:0]     op_accumulator,
  input  logic [1:0]               op_a_source,
  input  logic                     op_a_conjugate,
  input  logic [2:0]               op_b_source,
  input  logic                     op_b_conjugate,
  input  logic [1:0]               op_base,
  input  logic                     op_addend_source,
  input  logic                     op_addend_conjugate,
  input  logic [4:0]               op_addend_shift,
  input  logic                     op_addend_from_bus,
  input  logic                     op_negate,
  input  logic                     op_accumulate,
  input  logic                     op_writeback,
  input  logic [6:0]               op_shift,
  input  logic                     op_shift_from_bus,
  input  logic [1:0]               op_destination,

  input  logic [SLOTS*32-1:0]      word_elements,
  input  logic [SLOTS*32-1:0]      gram_elements,
  input  logic [SLOTS-1:0]         gram_conjugate,

  input  logic [31:0]              element_bus,
  input  logic                     element_conjugate,
  input  logic [15:0]              scalar_mantissa,
  input  logic [9:0]               scalar_exponent,
  input  logic                     scalar_one,

  output logic [SLOTS*32-1:0]      write_elements,
  output logic [31:0]              gram_data,
  output logic [SLOTS-1:0]         gram_write,
  output logic [(SLOTS+1)*44-1:0]  scalar_sources
);

  // --------------------------------------------------------------------------
  // Op fields
  // --------------------------------------------------------------------------

  localparam logic [1:0] A_ELEMENT = 2'd1;
  localparam logic [1:0] A_SCALAR  = 2'd2;
  localparam logic [1:0] A_SQUARE  = 2'd3;

  localparam logic [2:0] B_ZERO        = 3'd0;
  localparam logic [2:0] B_WORD        = 3'd1;
  localparam logic [2:0] B_KEPT        = 3'd2;
  localparam logic [2:0] B_OUTPUT      = 3'd3;
  localparam logic [2:0] B_GRAM        = 3'd4;
  localparam logic [2:0] B_ONE         = 3'd5;
  localparam logic [2:0] B_WORD_OR_ONE = 3'd6;

  localparam logic [1:0] BASE_ACCUMULATOR = 2'd1;
  localparam logic [1:0] BASE_ADDEND      = 2'd2;

  localparam logic [1:0] DESTINATION_OUTPUT = 2'd0;
  localparam logic [1:0] DESTINATION_KEPT   = 2'd1;
  localparam logic [1:0] DESTINATION_GRAM   = 2'd2;

  logic [SLOTS-1:0][31:0] output_register;
  logic [SLOTS-1:0][31:0] kept_register;
  logic [SLOTS-1:0][31:0] word_slot;
  logic [SLOTS-1:0][31:0] gram_slot;

  assign word_slot = word_elements;
  assign gram_slot = gram_elements;

  // --------------------------------------------------------------------------
  // Operand cycle: operand B, operand A select and addend
  // --------------------------------------------------------------------------

  logic [31:0] b_selected;
  logic [15:0] b_real;
  logic [15:0] b_imaginary;
  logic [15:0] addend_selected;
  logic [16:0] addend_imaginary;

  always_comb begin
    case (op_b_source)
      B_WORD, B_WORD_OR_ONE: b_selected = word_slot[op_slot];
      B_KEPT:                b_selected = kept_register[op_slot];
      B_OUTPUT:              b_selected = output_register[op_slot];
      B_GRAM:                b_selected = gram_slot[op_slot];
      B_ONE:                 b_selected = 32'h0000_0001;
      B_ZERO:                b_selected = '0;
      default:               b_selected = '0;
    endcase
  end

  // A mirrored Gram read arrives unconjugated with a flag, which keeps an
  // imaginary part of -32768 exact.
  logic b_conjugate;
  logic addend_conjugate;

  assign b_real = b_selected[15:0];
  assign b_imaginary = b_selected[31:16];
  assign b_conjugate = op_b_conjugate ^ (op_b_source == B_GRAM && gram_conjugate[op_slot]);
  assign addend_conjugate = op_addend_conjugate ^ (op_addend_source && gram_conjugate[op_slot]);

  // Both signs of every candidate imaginary part are formed ahead of the
  // select, so the late op fields pass only the multiplexer.
  logic [SLOTS-1:0][16:0] word_imaginary;
  logic [SLOTS-1:0][16:0] word_negated;
  logic [SLOTS-1:0][16:0] gram_imaginary;
  logic [SLOTS-1:0][16:0] gram_negated;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : addend_candidate
    assign word_imaginary[slot] = {word_slot[slot][31], word_slot[slot][31:16]};
    assign word_negated[slot] = -word_imaginary[slot];
    assign gram_imaginary[slot] = {gram_slot[slot][31], gram_slot[slot][31:16]};
    assign gram_negated[slot] = -gram_imaginary[slot];
  end

  always_comb begin
    case ({op_addend_source, addend_conjugate})
      2'b00:   addend_imaginary = word_imaginary[op_slot];
      2'b01:   addend_imaginary = word_negated[op_slot];
      2'b10:   addend_imaginary = gram_imaginary[op_slot];
      default: addend_imaginary = gram_negated[op_slot];
    endcase
  end

  logic [31:0] word_addend;
  logic [31:0] gram_addend;

  assign word_addend = word_slot[op_slot];
  assign gram_addend = gram_slot[op_slot];
  assign addend_selected = op_addend_source ? gram_addend[15:0] : word_addend[15:0];

  logic                 operand_valid;
  logic [SLOT_BITS-1:0] operand_slot;
  logic [SLOT_BITS-1:0] operand_accumulator;
  logic                 operand_a_element;
  logic                 operand_a_scalar;
  logic                 operand_square;
  logic                 operand_a_conjugate;
  logic                 operand_b_conjugate;
  logic                 operand_or_one;
  logic [1:0]           operand_base;
  logic [4:0]           operand_addend_shift;
  logic                 operand_addend_from_bus;
  logic                 operand_negate;
  logic                 operand_accumulate;
  logic                 operand_writeback;
  logic [6:0]           operand_shift;
  logic                 operand_shift_from_bus;
  logic [1:0]           operand_destination;
  logic [15:0]          operand_real;
  logic [15:0]          operand_imaginary;
  logic [15:0]          operand_addend_real;
  logic [16:0]          operand_addend_imaginary;
  logic                 operand_clock;

  nsp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_enable | rst),
    .test_enable (scan_enable),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= op_enable;
    end
  end

  always_ff @(posedge operand_clock) begin
    if (rst) begin
      operand_slot <= '0;
      operand_accumulator <= '0;
      operand_a_element <= 1'b0;
      operand_a_scalar <= 1'b0;
      operand_square <= 1'b0;
      operand_a_conjugate <= 1'b0;
      operand_b_conjugate <= 1'b0;
      operand_or_one <= 1'b0;
      operand_base <= '0;
      operand_addend_shift <= '0;
      operand_addend_from_bus <= 1'b0;
      operand_negate <= 1'b0;
      operand_accumulate <= 1'b0;
      operand_writeback <= 1'b0;
      operand_shift <= '0;
      operand_shift_from_bus <= 1'b0;
      operand_destination <= '0;
      operand_real <= '0;
      operand_imaginary <= '0;
      operand_addend_real <= '0;
      operand_addend_imaginary <= '0;
    end else begin
      operand_slot <= op_slot;
      operand_accumulator <= op_accumulator;
      operand_a_element <= op_a_source == A_ELEMENT;
      operand_a_scalar <= op_a_source == A_SCALAR;
      operand_square <= op_a_source == A_SQUARE;
      operand_a_conjugate <= op_a_conjugate;
      operand_b_conjugate <= b_conjugate;
      operand_or_one <= op_b_source == B_WORD_OR_ONE;
      operand_base <= op_base;
      operand_addend_shift <= op_addend_shift;
      operand_addend_from_bus <= op_addend_from_bus;
      operand_negate <= op_negate;
      operand_accumulate <= op_accumulate;
      operand_writeback <= op_writeback;
      operand_shift <= op_shift;
      operand_shift_from_bus <= op_shift_from_bus;
      operand_destination <= op_destination;
      operand_real <= b_real;
      operand_imaginary <= b_imaginary;
      operand_addend_real <= addend_selected;
      operand_addend_imaginary <= addend_imaginary;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: Booth rows of the four products, compressed to carry-save
  // --------------------------------------------------------------------------
  // Operand A = c + dj and operand B = a + bj give I = a c - b d and
  // Q = a d + b c. Operand A is the multiplicand and enters the rows through
  // one AND-OR level, with no pre-add, because its registers load one cycle
  // after those of operand B. Conjugates and the op's negation flip the signs
  // of Booth digits, so an imaginary part of -32768 stays exact.

  logic        one_substitute;
  logic [15:0] b_first;
  logic [15:0] b_second;
  logic        a_conjugate;

  // REF takes 1 in place of the element when the bus flag is set
  assign one_substitute = operand_or_one & scalar_one;
  assign b_first = one_substitute ? 16'd1 : operand_real;
  assign b_second = one_substitute ? 16'd0 : operand_imaginary;

  // square mode takes A = conj(B)
  assign a_conjugate = operand_square ? ~operand_b_conjugate
                     : operand_a_conjugate ^ (operand_a_element & element_conjugate);

  logic [1:0][7:0][2:0]   digits;
  logic [3:0][7:0][2:0]   signed_digits;
  logic [3:0][16:0]       multiplicands;
  logic [3:0]             negates;
  logic [3:0][8:0][43:0]  product_rows;
  logic [3:0][1:0][43:0]  product_carry_save;

  // products a c, b d, a d and b c
  assign negates[0] = operand_negate;
  assign negates[1] = ~operand_negate ^ operand_b_conjugate ^ a_conjugate;
  assign negates[2] = operand_negate ^ a_conjugate;
  assign negates[3] = operand_negate ^ operand_b_conjugate;

  nsp_booth_encoder #(
    .WIDTH (16)
  ) u_real_encoder (
    .multiplier (b_first),
    .digits     (digits[0])
  );

  nsp_booth_encoder #(
    .WIDTH (16)
  ) u_imaginary_encoder (
    .multiplier (b_second),
    .digits     (digits[1])
  );

  for (genvar product = 0; product < 4; product++) begin : multiplier
    localparam int  MULTIPLIER = product == 1 || product == 3 ? 1 : 0;
    localparam bit  IMAGINARY  = product == 1 || product == 2;

    logic [15:0] element_part;
    logic [15:0] scalar_part;
    logic [15:0] square_part;
    logic [15:0] selected;

    if (IMAGINARY) begin : imaginary
      assign element_part = element_bus[31:16];
      assign scalar_part = '0;
      assign square_part = b_second;
    end else begin : real_part
      assign element_part = element_bus[15:0];
      assign scalar_part = scalar_mantissa;
      assign square_part = b_first;
    end

    assign selected = ({16{operand_a_element}} & element_part)
                    | ({16{operand_a_scalar}} & scalar_part)
                    | ({16{operand_square}} & square_part);
    assign multiplicands[product] = {selected[15], selected};

    for (genvar digit = 0; digit < 8; digit++) begin : sign
      assign signed_digits[product][digit] = {digits[MULTIPLIER][digit][2] ^ negates[product],
                                              digits[MULTIPLIER][digit][1:0]};
    end

    nsp_booth_rows #(
      .MULTIPLICAND_WIDTH (17),
      .DIGITS             (8),
      .WIDTH              (44),
      .FOLD_OFFSET        (1'b1)
    ) u_rows (
      .multiplicand (multiplicands[product]),
      .digits       (signed_digits[product]),
      .rows         (product_rows[product]),
      .offset       ()
    );

    nsp_compressor #(
      .ROWS  (9),
      .WIDTH (44)
    ) u_tree (
      .rows   (product_rows[product]),
      .result (product_carry_save[product])
    );
  end

  // addend D 2**a and the write-back shift, both from the bus exponent
  logic [4:0]  addend_distance;
  logic [43:0] addend_real_shifted;
  logic [43:0] addend_imaginary_shifted;
  logic [10:0] shift_difference;
  logic [5:0]  shift_amount;

  assign addend_distance = operand_addend_from_bus ? operand_addend_shift + scalar_exponent[4:0]
                                                   : operand_addend_shift;
  assign addend_real_shifted = 44'(signed'(operand_addend_real)) << addend_distance;
  assign addend_imaginary_shifted = 44'(signed'(operand_addend_imaginary)) << addend_distance;

  assign shift_difference = operand_shift_from_bus
                          ? 11'(signed'(operand_shift)) - 11'(signed'(scalar_exponent))
                          : 11'(signed'(operand_shift));
  assign shift_amount = shift_difference[10] ? 6'd0
                      : shift_difference[9:6] != 4'd0 ? 6'd63
                      : shift_difference[5:0];

  logic                  stage1_valid;
  logic [SLOTS-1:0]      stage1_base_accumulator;
  logic                  stage1_base_addend;
  logic [SLOTS-1:0]      stage1_accumulate;
  logic [SLOTS-1:0]      stage1_output_write;
  logic [SLOTS-1:0]      stage1_kept_write;
  logic [SLOTS-1:0]      stage1_gram_write;
  logic [5:0]            stage1_shift;
  logic [3:0][1:0][43:0] stage1_products;
  logic [1:0][43:0]      stage1_addend;
  logic                  stage1_clock;

  nsp_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (operand_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= operand_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    if (rst) begin
      stage1_base_accumulator <= '0;
      stage1_base_addend <= 1'b0;
      stage1_accumulate <= '0;
      stage1_output_write <= '0;
      stage1_kept_write <= '0;
      stage1_gram_write <= '0;
      stage1_shift <= '0;
      stage1_products <= '0;
      stage1_addend <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        stage1_base_accumulator[slot] <= operand_base == BASE_ACCUMULATOR
                                      && operand_accumulator == SLOT_BITS'(slot);
        stage1_accumulate[slot] <= operand_accumulate && operand_accumulator == SLOT_BITS'(slot);
        stage1_output_write[slot] <= operand_writeback && operand_slot == SLOT_BITS'(slot)
                                  && operand_destination == DESTINATION_OUTPUT;
        stage1_kept_write[slot] <= operand_writeback && operand_slot == SLOT_BITS'(slot)
                                && operand_destination == DESTINATION_KEPT;
        stage1_gram_write[slot] <= operand_writeback && operand_slot == SLOT_BITS'(slot)
                                && operand_destination == DESTINATION_GRAM;
      end
      stage1_base_addend <= operand_base == BASE_ADDEND;
      stage1_shift <= shift_amount;
      stage1_products <= product_carry_save;
      stage1_addend <= {addend_imaginary_shifted, addend_real_shifted};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: last compression, post-add and 44-bit accumulate
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0][1:0][43:0] accumulator_register;
  logic [1:0][43:0]            base;
  logic [1:0][43:0]            sum;
  logic [1:0][1:0][43:0]       product_sum;
  logic [1:0][1:0][43:0]       sum_carry_save;

  // base select
  always_comb begin
    base = {2{{44{stage1_base_addend}}}} & stage1_addend;
    for (int slot = 0; slot < SLOTS; slot++) begin
      base = base | ({2{{44{stage1_base_accumulator[slot]}}}} & accumulator_register[slot]);
    end
  end

  // The products are compressed first, so the later base passes only the
  // last level.
  nsp_compressor #(
    .ROWS  (4),
    .WIDTH (44)
  ) u_real_products (
    .rows   ({stage1_products[1], stage1_products[0]}),
    .result (product_sum[0])
  );

  nsp_compressor #(
    .ROWS  (4),
    .WIDTH (44)
  ) u_imaginary_products (
    .rows   ({stage1_products[3], stage1_products[2]}),
    .result (product_sum[1])
  );

  nsp_compressor #(
    .ROWS  (3),
    .WIDTH (44)
  ) u_real_tree (
    .rows   ({base[0], product_sum[0]}),
    .result (sum_carry_save[0])
  );

  nsp_compressor #(
    .ROWS  (3),
    .WIDTH (44)
  ) u_imaginary_tree (
    .rows   ({base[1], product_sum[1]}),
    .result (sum_carry_save[1])
  );

  for (genvar part = 0; part < 2; part++) begin : accumulate
    nsp_adder #(
      .WIDTH (44)
    ) u_sum (
      .first     (sum_carry_save[part][0]),
      .second    (sum_carry_save[part][1]),
      .carry_in  (1'b0),
      .sum       (sum[part]),
      .carry_out ()
    );
  end

  logic                 stage2_valid;
  logic [SLOTS-1:0]     stage2_output_write;
  logic [SLOTS-1:0]     stage2_kept_write;
  logic [SLOTS-1:0]     stage2_gram_write;
  logic [5:0]           stage2_shift;
  logic [1:0][43:0]     stage2_sum;
  logic                 stage2_clock;

  nsp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | rst),
    .test_enable (scan_enable),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    if (rst) begin
      stage2_output_write <= '0;
      stage2_kept_write <= '0;
      stage2_gram_write <= '0;
      stage2_shift <= '0;
      stage2_sum <= '0;
    end else begin
      stage2_output_write <= stage1_output_write;
      stage2_kept_write <= stage1_kept_write;
      stage2_gram_write <= stage1_gram_write;
      stage2_shift <= stage1_shift;
      stage2_sum <= sum;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : accumulator
    logic write;
    logic accumulator_clock;

    assign write = stage1_valid && stage1_accumulate[slot];

    nsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (scan_enable),
      .gated_clk   (accumulator_clock)
    );

    logic [1:0][43:0] value;

    always_ff @(posedge accumulator_clock) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= sum;
      end
    end

    assign accumulator_register[slot] = value;
  end

  // --------------------------------------------------------------------------
  // Stage 3: write-back rounding and saturation
  // --------------------------------------------------------------------------

  logic [1:0][15:0] rounded;

  for (genvar part = 0; part < 2; part++) begin : writeback
    logic [43:0] value;
    logic [44:0] extended;
    logic [43:0] shifted;
    logic [43:0] below_mask;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic        fits;
    logic        maximum;
    logic [15:0] incremented;

    // guard is bit b-1 of the value, shifted out last, and sticky the bits
    // below it
    assign value = stage2_sum[part];
    assign extended = signed'({value, 1'b0}) >>> stage2_shift;
    assign shifted = extended[44:1];
    assign guard = extended[0];
    assign below_mask = stage2_shift < 6'd2 ? '0 : ~(44'hfff_ffff_ffff << (stage2_shift - 6'd1));
    assign sticky = (value & below_mask) != '0;
    assign round_up = guard & (sticky | shifted[0]);
    assign fits = shifted[43:15] == '0 || shifted[43:15] == '1;
    assign maximum = shifted[15:0] == 16'h7fff;

    // The increment is formed for every value, so the late round_up only
    // selects.
    nsp_adder #(
      .WIDTH (16)
    ) u_round (
      .first     (shifted[15:0]),
      .second    (16'd0),
      .carry_in  (1'b1),
      .sum       (incremented),
      .carry_out ()
    );

    always_comb begin
      if (!fits) begin
        rounded[part] = value[43] ? 16'h8000 : 16'h7fff;
      end else if (!round_up) begin
        rounded[part] = shifted[15:0];
      end else if (maximum) begin
        rounded[part] = 16'h7fff;
      end else begin
        rounded[part] = incremented;
      end
    end
  end

  assign gram_data = {rounded[1], rounded[0]};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : result
    logic output_write;
    logic kept_write;
    logic output_clock;
    logic kept_clock;

    assign output_write = stage2_valid && stage2_output_write[slot];
    assign kept_write = stage2_valid && stage2_kept_write[slot];
    assign gram_write[slot] = stage2_valid && stage2_gram_write[slot];

    nsp_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_write | rst),
      .test_enable (scan_enable),
      .gated_clk   (output_clock)
    );

    nsp_clock_gate u_kept_gate (
      .clk         (clk),
      .enable      (kept_write | rst),
      .test_enable (scan_enable),
      .gated_clk   (kept_clock)
    );

    logic [31:0] output_value;
    logic [31:0] kept_value;

    always_ff @(posedge output_clock) begin
      if (rst) begin
        output_value <= '0;
      end else begin
        output_value <= {rounded[1], rounded[0]};
      end
    end

    always_ff @(posedge kept_clock) begin
      if (rst) begin
        kept_value <= '0;
      end else begin
        kept_value <= {rounded[1], rounded[0]};
      end
    end

    assign output_register[slot] = output_value;
    assign kept_register[slot] = kept_value;
  end

  assign write_elements = output_register;

  // --------------------------------------------------------------------------
  // Lane registers read by the scalar unit
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < SLOTS; slot++) begin : source
    assign scalar_sources[slot*44 +: 44] = accumulator_register[slot][0];
  end

  assign scalar_sources[SLOTS*44 +: 44] = stage2_sum[0];

endmodule
