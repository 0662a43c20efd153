// ----------------------------------------------------------------------------
// nsp_adder.sv  parallel-prefix carry-propagate adder
// ----------------------------------------------------------------------------

module nsp_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Kogge-Stone prefix over generate and propagate, carry in as bit -1
  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] generate_in;
  logic [WIDTH:0] propagate_in;

  assign generate_in = {first & second, carry_in};
  assign propagate_in = {first ^ second, 1'b0};

  for (genvar level = 0; level <= LEVELS; level++) begin : prefix
    logic [WIDTH:0] generate_out;
    logic [WIDTH:0] propagate_out;

    if (level == 0) begin : inputs
      assign generate_out = generate_in;
      assign propagate_out = propagate_in;
    end else begin : combine
      localparam int SPAN = 1 << (level - 1);

      for (genvar position = 0; position <= WIDTH; position++) begin : node
        if (position < SPAN) begin : pass
          assign generate_out[position] = prefix[level-1].generate_out[position];
          assign propagate_out[position] = prefix[level-1].propagate_out[position];
        end else begin : merge
          assign generate_out[position] = prefix[level-1].generate_out[position]
                                        | (prefix[level-1].propagate_out[position]
                                           & prefix[level-1].generate_out[position-SPAN]);
          assign propagate_out[position] = prefix[level-1].propagate_out[position]
                                         & prefix[level-1].propagate_out[position-SPAN];
        end
      end
    end
  end

  // carry into bit i is the group generate of bits i-1 down to the carry in
  assign sum = propagate_in[WIDTH:1] ^ prefix[LEVELS].generate_out[WIDTH-1:0];
  assign carry_out = prefix[LEVELS].generate_out[WIDTH];

endmodule
