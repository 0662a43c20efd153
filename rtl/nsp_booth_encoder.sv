// ----------------------------------------------------------------------------
// nsp_booth_encoder.sv  radix-4 Booth digits of a multiplier
// ----------------------------------------------------------------------------

module nsp_booth_encoder #(
  parameter int WIDTH  = 18,
  parameter int DIGITS = WIDTH / 2
) (
  input  logic [WIDTH-1:0]       multiplier,
  output logic [DIGITS-1:0][2:0] digits
);

  // A digit is {negative, two, one}. The pattern 111 gives a negative
  // zero, which the row generator turns into an all-ones row plus one.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : encode
    logic high;
    logic middle;
    logic low;

    assign high = multiplier[2*digit+1];
    assign middle = multiplier[2*digit];
    if (digit == 0) begin : first
      assign low = 1'b0;
    end else begin : other
      assign low = multiplier[2*digit-1];
    end

    assign digits[digit][0] = middle ^ low;
    assign digits[digit][1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[digit][2] = high;
  end

endmodule
