// ----------------------------------------------------------------------------
// nsp_gram.sv  8x8 Hermitian scratch in flip-flops
// ----------------------------------------------------------------------------

module nsp_gram (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_enable,

  input  logic [2:0]       read_index,
  input  logic             read_orientation,
  input  logic             read_hermitian,
  output logic [8*32-1:0]  read_data,
  output logic [7:0]       read_conjugate,

  input  logic [2:0]       element_row,
  input  logic [2:0]       element_column,
  output logic [31:0]      element_data,
  output logic             element_conjugate,

  input  logic [2:0]       span_row,
  input  logic [2:0]       span_column,
  output logic [31:0]      span_data,

  input  logic [7:0]       write_enable,
  input  logic [2:0]       write_index,
  input  logic             write_orientation,
  input  logic [8*32-1:0]  write_data
);

  // Only the lower triangle G(r, c), r >= c, is stored. Port v reads and
  // writes G(v, j) or G(j, v) for the common index j. A mirrored read returns
  // the stored entry with its conjugate flag set, or zero for a triangular
  // matrix, and a write above the diagonal is dropped.

  logic [7:0][7:0][31:0] entry;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar row = 0; row < 8; row++) begin : storage_row
    for (genvar column = 0; column < 8; column++) begin : storage_column
      if (column > row) begin : mirror
        assign entry[row][column] = '0;
      end else begin : stored
        logic        from_row;
        logic        from_column;
        logic        entry_clock;
        logic [31:0] value;

        // port row writes G(row, column) as G(v, j), port column as G(j, v)
        assign from_row = write_enable[row] && !write_orientation && write_index == 3'(column);
        assign from_column = write_enable[column] && write_orientation && write_index == 3'(row);

        nsp_clock_gate u_gate (
          .clk         (clk),
          .enable      (from_row | from_column | rst),
          .test_enable (scan_enable),
          .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          if (rst) begin
            value <= '0;
          end else if (from_row) begin
            value <= write_data[row*32 +: 32];
          end else begin
            value <= write_data[column*32 +: 32];
          end
        end

        assign entry[row][column] = value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane slot read ports
  // --------------------------------------------------------------------------

  for (genvar port = 0; port < 8; port++) begin : read_port
    logic [7:0][31:0] line;
    logic [7:0]       above;
    logic [31:0]      selected;
    logic             mirrored;

    // entry (max(v, j), min(v, j)) for every j
    for (genvar index = 0; index < 8; index++) begin : candidate
      if (index <= port) begin : lower
        assign line[index] = entry[port][index];
      end else begin : upper
        assign line[index] = entry[index][port];
      end
      assign above[index] = read_orientation ? index < port : index > port;
    end

    assign selected = line[read_index];
    assign mirrored = above[read_index];
    assign read_data[port*32 +: 32] = mirrored && !read_hermitian ? '0 : selected;
    assign read_conjugate[port] = mirrored && read_hermitian;
  end

  // --------------------------------------------------------------------------
  // Element bus read port
  // --------------------------------------------------------------------------

  logic element_mirrored;

  assign element_mirrored = element_row < element_column;
  logic [2047:0] entry_flat;
  assign entry_flat = entry;
  assign element_data = element_mirrored ? entry_flat[{element_column, element_row}*32 +: 32] : entry_flat[{element_row, element_column}*32 +: 32];
  assign element_conjugate = element_mirrored;

  // --------------------------------------------------------------------------
  // Span unit read port
  // --------------------------------------------------------------------------

  assign span_data = span_row < span_column ? '0 : entry_flat[{span_row, span_column}*32 +: 32];

endmodule
