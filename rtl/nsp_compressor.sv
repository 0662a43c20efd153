// ----------------------------------------------------------------------------
// nsp_compressor.sv  carry-save adder tree
// ----------------------------------------------------------------------------

module nsp_compressor #(
  parameter int ROWS        = 3,
  parameter int WIDTH       = 8,
  parameter int OUTPUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] result
);

  // Each level takes every group of three rows down to two, so the row
  // count after a level is count - count / 3. Sums wrap modulo 2**WIDTH.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = rows;
    end else begin : reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x = tree[level-1].row[3*group];
        assign y = tree[level-1].row[3*group+1];
        assign z = tree[level-1].row[3*group+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS - 3 * GROUPS; rest++) begin : pass
        assign row[2*GROUPS+rest] = tree[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // output rows
  for (genvar index = 0; index < OUTPUT_ROWS; index++) begin : outputs
    if (index < rows_after(LEVELS)) begin : used
      assign result[index] = tree[LEVELS].row[index];
    end else begin : unused
      assign result[index] = '0;
    end
  end

endmodule
