// ----------------------------------------------------------------------------
// span_tb.sv  span unit against model values
// ----------------------------------------------------------------------------

module span_tb;

  localparam int OPS = 512;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        op_enable = 1'b0;
  logic [2:0]  op_kind = '0;
  logic        op_first = 1'b0;
  logic        op_last = 1'b0;
  logic        op_product = 1'b0;
  logic [2:0]  op_e_row = '0;
  logic [2:0]  op_e_column = '0;
  logic [2:0]  op_b_row = '0;
  logic [2:0]  op_b_column = '0;
  logic [2:0]  op_write_row = '0;
  logic [2:0]  op_write_column = '0;
  logic [2:0]  gram_row = '0;
  logic [2:0]  gram_column = '0;
  logic [31:0] gram_data;
  logic [15:0] bus_mantissa = '0;
  logic [9:0]  bus_exponent = '0;
  logic [3*44-1:0] sources;

  nsp_span dut (
    .clk             (clk),
    .rst             (rst),
    .scan_enable     (1'b0),
    .op_enable       (op_enable),
    .op_kind         (op_kind),
    .op_first        (op_first),
    .op_last         (op_last),
    .op_product      (op_product),
    .op_e_row        (op_e_row),
    .op_e_column     (op_e_column),
    .op_b_row        (op_b_row),
    .op_b_column     (op_b_column),
    .op_write_row    (op_write_row),
    .op_write_column (op_write_column),
    .gram_data       (gram_data),
    .scalar_mantissa (bus_mantissa),
    .scalar_exponent (bus_exponent),
    .scalar_sources  (sources)
  );

  always #5 clk = ~clk;

  // Op table and column events
  logic [31:0] op_cycle [OPS];
  logic [31:0] op_field [OPS][12];
  int          op_count;
  int          bus_load [8];
  int          pivot_read [8];
  int          square_read [8];

  // M16 of the subband, read by the unit's Gram port
  logic [7:0][7:0][31:0] gram;

  assign gram_data = gram_row >= gram_column ? gram[gram_row][gram_column] : '0;

  function automatic int entry_index(int row, int column);
    return row * (row + 1) / 2 + column;
  endfunction

  initial begin
    string       ops_path;
    string       vectors_path;
    int          ops_file;
    int          vectors_file;
    int          errors;
    int          checked;
    int          subband;
    int          last_cycle;
    logic [31:0] value;
    logic [43:0] expected_pivot [8];
    logic [43:0] expected_squares [8];
    logic [15:0] expected_mantissa [8];
    logic [9:0]  expected_exponent [8];
    logic [31:0] expected_scratch [36];
    int          fields [12];

    if (!$value$plusargs("ops=%s", ops_path)) ops_path = "span_ops.hex";
    if (!$value$plusargs("vectors=%s", vectors_path)) vectors_path = "span_vectors.hex";
    ops_file = $fopen(ops_path, "r");
    vectors_file = $fopen(vectors_path, "r");
    if (ops_file == 0 || vectors_file == 0) begin
      $display("BENCH FAIL cannot open %s or %s", ops_path, vectors_path);
      $finish;
    end

    // ops, then the bus load, pivot read and squares read of each column
    if ($fscanf(ops_file, "%h\n", op_count) != 1 || op_count < 1 || op_count > OPS) begin
      $display("BENCH FAIL no op count in %s", ops_path);
      $finish;
    end
    for (int index = 0; index < op_count; index++) begin
      if ($fscanf(ops_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", op_cycle[index], fields[0], fields[1],
                  fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9],
                  fields[10], fields[11]) != 13) begin
        $display("BENCH FAIL op %0d unreadable in %s", index, ops_path);
        $finish;
      end
      for (int field = 0; field < 12; field++) op_field[index][field] = fields[field];
    end
    for (int j = 0; j < 8; j++) begin
      if ($fscanf(ops_file, "%h %h %h\n", bus_load[j], pivot_read[j], square_read[j]) != 3) begin
        $display("BENCH FAIL column %0d events missing in %s", j, ops_path);
        $finish;
      end
    end
    last_cycle = op_cycle[op_count - 1] + 8;

    errors = 0;
    checked = 0;
    subband = 0;
    forever begin
      gram = '0;
      if ($fscanf(vectors_file, "%h", value) != 1) break;
      gram[0][0] = value;
      for (int row = 1; row < 8; row++) begin
        for (int column = 0; column <= row; column++) begin
          if ($fscanf(vectors_file, "%h", value) != 1) begin
            $display("subband %0d of %s is cut short", subband, vectors_path);
            errors++;
          end
          gram[row][column] = value;
        end
      end
      for (int j = 0; j < 8; j++) begin
        void'($fscanf(vectors_file, "%h %h %h %h", expected_pivot[j], expected_squares[j], expected_mantissa[j],
                      expected_exponent[j]));
      end
      for (int index = 0; index < 36; index++) void'($fscanf(vectors_file, "%h", expected_scratch[index]));

      // reset between subbands, as the core reset would
      rst = 1'b1;
      op_enable = 1'b0;
      repeat (3) @(negedge clk);
      rst = 1'b0;

      begin
        int next;
        next = 0;
        for (int cycle = 0; cycle <= last_cycle; cycle++) begin
          @(negedge clk);

          // accumulators the scalar unit reads in this cycle
          for (int j = 0; j < 8; j++) begin
            if (cycle == pivot_read[j]) begin
              checked++;
              if (sources[43:0] !== expected_pivot[j]) begin
                errors++;
                if (errors < 20) $display("subband %0d column %0d: pivot sum %h, expected %h", subband, j,
                                          sources[43:0], expected_pivot[j]);
              end
            end
            if (j > 0 && cycle == square_read[j]) begin
              checked++;
              if (sources[87:44] !== expected_squares[j]) begin
                errors++;
                if (errors < 20) $display("subband %0d column %0d: square sum %h, expected %h", subband, j,
                                          sources[87:44], expected_squares[j]);
              end
            end
          end

          // span bus as the fixed command of each column leaves it
          for (int j = 0; j < 7; j++) begin
            if (cycle == bus_load[j] + 1) begin
              bus_mantissa = expected_mantissa[j];
              bus_exponent = expected_exponent[j];
            end
          end

          op_enable = 1'b0;
          if (next < op_count && op_cycle[next] == cycle) begin
            op_enable = 1'b1;
            op_kind = 3'(op_field[next][0]);
            op_first = op_field[next][1][0];
            op_last = op_field[next][2][0];
            op_product = op_field[next][3][0];
            op_e_row = 3'(op_field[next][4]);
            op_e_column = 3'(op_field[next][5]);
            op_b_row = 3'(op_field[next][6]);
            op_b_column = 3'(op_field[next][7]);
            op_write_row = 3'(op_field[next][8]);
            op_write_column = 3'(op_field[next][9]);
            gram_row = 3'(op_field[next][10]);
            gram_column = 3'(op_field[next][11]);
            next++;
          end
        end
      end

      // scratch after the last column
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column <= row; column++) begin
          checked++;
          if (dut.entry[row][column] !== expected_scratch[entry_index(row, column)]) begin
            errors++;
            if (errors < 20) $display("subband %0d: scratch entry (%0d, %0d) %h, expected %h", subband, row,
                                      column, dut.entry[row][column], expected_scratch[entry_index(row, column)]);
          end
        end
      end
      subband++;
    end
    $display("checked %0d values of %0d subbands, %0d mismatches", checked, subband, errors);
    if (errors == 0 && subband > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
