// ----------------------------------------------------------------------------
// lane_tb.sv  lane against the reference op stream
// ----------------------------------------------------------------------------

module lane_tb;

  localparam int SLOTS = 2;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             op_enable = 1'b0;
  logic             op_slot = 1'b0;
  logic             op_accumulator = 1'b0;
  logic [1:0]       op_a_source = '0;
  logic             op_a_conjugate = 1'b0;
  logic [2:0]       op_b_source = '0;
  logic             op_b_conjugate = 1'b0;
  logic [1:0]       op_base = '0;
  logic             op_addend_source = 1'b0;
  logic             op_addend_conjugate = 1'b0;
  logic [4:0]       op_addend_shift = '0;
  logic             op_addend_from_bus = 1'b0;
  logic             op_negate = 1'b0;
  logic             op_accumulate = 1'b0;
  logic             op_writeback = 1'b0;
  logic [6:0]       op_shift = '0;
  logic             op_shift_from_bus = 1'b0;
  logic [1:0]       op_destination = '0;
  logic [63:0]      word_elements = '0;
  logic [63:0]      gram_elements = '0;
  logic [1:0]       gram_conjugate = '0;
  logic [31:0]      element_bus = '0;
  logic             element_conjugate = 1'b0;
  logic [15:0]      scalar_mantissa = '0;
  logic [9:0]       scalar_exponent = '0;
  logic             scalar_one = 1'b0;
  logic [63:0]      write_elements;
  logic [31:0]      gram_data;
  logic [1:0]       gram_write;
  logic [131:0]     scalar_sources;

  nsp_lane #(
    .LANES (4)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_enable         (1'b0),
    .op_enable           (op_enable),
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
    .element_bus         (element_bus),
    .element_conjugate   (element_conjugate),
    .scalar_mantissa     (scalar_mantissa),
    .scalar_exponent     (scalar_exponent),
    .scalar_one          (scalar_one),
    .write_elements      (write_elements),
    .gram_data           (gram_data),
    .gram_write          (gram_write),
    .scalar_sources      (scalar_sources)
  );

  always #5 clk = ~clk;

  // expected results of the ops issued three cycles back
  logic        expect_valid [3];
  logic [1:0]  expect_slot [3];
  logic        expect_writeback [3];
  logic [1:0]  expect_destination [3];
  logic [43:0] expect_real [3];
  logic [43:0] expect_imaginary [3];
  logic [31:0] expect_result [3];

  int errors = 0;
  int checked = 0;

  initial begin
    int file;
    string path;
    logic [63:0] field [29];
    int count;
    logic [31:0] next_element;
    logic        next_element_conjugate;
    logic [15:0] next_mantissa;
    logic [9:0]  next_exponent;
    logic        next_one;

    if (!$value$plusargs("vectors=%s", path)) path = "lane_vectors.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < 3; index++) expect_valid[index] = 1'b0;

    repeat (3) @(negedge clk);
    rst = 1'b0;

    forever begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8],
                      field[9], field[10], field[11], field[12], field[13], field[14], field[15], field[16],
                      field[17], field[18], field[19], field[20], field[21], field[22], field[23], field[24],
                      field[25], field[26], field[27], field[28]);
      if (count != 29) begin
        for (int index = 0; index < 29; index++) field[index] = '0;
      end

      // ops issued three cycles ago are in stage 3 now
      if (expect_valid[2]) begin
        checked++;
        if (dut.stage2_sum[0] !== expect_real[2] || dut.stage2_sum[1] !== expect_imaginary[2]) begin
          errors++;
          if (errors < 20) $display("mismatch sum %h %h, expected %h %h", dut.stage2_sum[0], dut.stage2_sum[1],
                                    expect_real[2], expect_imaginary[2]);
        end
        if (expect_writeback[2] && gram_data !== expect_result[2]) begin
          errors++;
          if (errors < 20) $display("mismatch result %h, expected %h", gram_data, expect_result[2]);
        end
        if (gram_write !== ((expect_writeback[2] && expect_destination[2] == 2) ? 2'd1 << expect_slot[2] : 2'd0)) begin
          errors++;
          if (errors < 20) $display("mismatch gram write %b", gram_write);
        end
      end else if (gram_write != 0) begin
        errors++;
      end
      for (int index = 2; index > 0; index--) begin
        expect_valid[index] = expect_valid[index-1];
        expect_slot[index] = expect_slot[index-1];
        expect_writeback[index] = expect_writeback[index-1];
        expect_destination[index] = expect_destination[index-1];
        expect_real[index] = expect_real[index-1];
        expect_imaginary[index] = expect_imaginary[index-1];
        expect_result[index] = expect_result[index-1];
      end

      // the broadcast registers of the previous op are seen in its stage 1
      element_bus = next_element;
      element_conjugate = next_element_conjugate;
      scalar_mantissa = next_mantissa;
      scalar_exponent = next_exponent;
      scalar_one = next_one;

      op_enable = field[0][0];
      op_slot = field[1][0];
      op_accumulator = field[2][0];
      op_a_source = field[3][1:0];
      op_a_conjugate = field[4][0];
      op_b_source = field[5][2:0];
      op_b_conjugate = field[6][0];
      op_base = field[7][1:0];
      op_addend_source = field[8][0];
      op_addend_conjugate = field[9][0];
      op_addend_shift = field[10][4:0];
      op_addend_from_bus = field[11][0];
      op_negate = field[12][0];
      op_accumulate = field[13][0];
      op_writeback = field[14][0];
      op_shift = field[15][6:0];
      op_shift_from_bus = field[16][0];
      op_destination = field[17][1:0];
      word_elements = field[18];
      gram_elements = field[19];
      next_element = field[20][31:0];
      next_mantissa = field[21][15:0];
      next_exponent = field[22][9:0];
      next_one = field[23][0];
      gram_conjugate = field[27][1:0];
      next_element_conjugate = field[28][0];
      expect_valid[0] = field[0][0];
      expect_slot[0] = field[1][1:0];
      expect_writeback[0] = field[14][0];
      expect_destination[0] = field[17][1:0];
      expect_real[0] = field[24][43:0];
      expect_imaginary[0] = field[25][43:0];
      expect_result[0] = field[26][31:0];

      if (count != 29 && !expect_valid[1] && !expect_valid[2]) break;
      @(negedge clk);
    end
    $fclose(file);
    $display("checked %0d ops, %0d mismatches", checked, errors);
    if (errors == 0 && checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
