// ----------------------------------------------------------------------------
// scalar_tb.sv  scalar unit against model vectors
// ----------------------------------------------------------------------------

module scalar_tb;

  localparam int LANES   = 4;
  localparam int SOURCES = 15;
  localparam int FLOATS  = 20;

  localparam logic [3:0] CONVERT  = 4'd0;
  localparam logic [3:0] FIXED    = 4'd9;
  localparam logic [3:0] EXPONENT = 4'd10;
  localparam logic [3:0] IADD     = 4'd11;
  localparam logic [3:0] ILIMIT   = 4'd12;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  command_valid = 1'b0;
  logic [3:0]            command_operation = '0;
  logic [4:0]            command_destination = '0;
  logic [FLOATS-1:0]     command_first = '0;
  logic [FLOATS-1:0]     command_second = '0;
  logic [FLOATS-1:0]     command_third = '0;
  logic [SOURCES-1:0]    command_source = '0;
  logic [9:0]            command_immediate = '0;
  logic [3:0]            command_flags = '0;
  logic [SOURCES*44-1:0] lane_registers = '0;
  logic [15:0]           fixed_mantissa;
  logic [9:0]            fixed_exponent;
  logic                  fixed_one;
  logic [15:0]           span_mantissa;
  logic [9:0]            span_exponent;

  nsp_scalar #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_enable         (1'b0),
    .command_valid       (command_valid),
    .command_operation   (command_operation),
    .command_destination (command_destination),
    .command_first       (command_first),
    .command_second      (command_second),
    .command_third       (command_third),
    .command_source      (command_source),
    .command_immediate   (command_immediate),
    .command_flags       (command_flags),
    .lane_registers      (lane_registers),
    .lambda              (26'h1234567),
    .fixed_mantissa      (fixed_mantissa),
    .fixed_exponent      (fixed_exponent),
    .fixed_one           (fixed_one),
    .span_mantissa       (span_mantissa),
    .span_exponent       (span_exponent)
  );

  always #5 clk = ~clk;

  // Commands change on the falling edge, away from the gated clocks.
  task automatic issue(input logic [3:0] operation, input logic [4:0] destination,
                       input logic [4:0] first, input logic [4:0] second, input logic [4:0] third,
                       input logic [9:0] immediate, input logic [3:0] flags);
    command_valid = 1'b1;
    command_operation = operation;
    command_destination = destination;
    command_first = FLOATS'(1) << first;
    command_second = FLOATS'(1) << second;
    command_third = FLOATS'(1) << third;
    command_immediate = immediate;
    command_flags = flags;
    @(negedge clk);
    command_valid = 1'b0;
  endtask

  // A scalar (m, e) is loaded as the conversion of m with offset e - 144.
  task automatic load_float(input logic [4:0] destination, input logic [25:0] value);
    lane_registers = '0;
    lane_registers[43:0] = 44'(value[17:0]);
    command_source = 1;
    issue(CONVERT, destination, 4'd0, 4'd0, 4'd0, value[17:0] == '0 ? 10'd0 : 10'(value[25:18]) - 10'd144,
          4'd0);
  endtask

  task automatic load_integer(input logic [3:0] destination, input logic [9:0] value);
    issue(EXPONENT, destination, 4'd0, 4'd0, 4'd0, value, 4'd0);
  endtask

  int latency [13] = '{2, 2, 3, 3, 4, 4, 1, 1, 1, 1, 1, 1, 1};
  int errors = 0;
  int checked = 0;

  initial begin
    int file;
    string path;
    logic [3:0]  operation;
    logic [63:0] first;
    logic [25:0] second;
    logic [25:0] third;
    logic [9:0]  integer_first;
    logic [9:0]  integer_second;
    logic [9:0]  immediate;
    logic [3:0]  flags;
    logic [3:0]  source;
    logic [25:0] expected;
    logic [9:0]  expected_exponent;
    logic [25:0] observed;
    logic [26:0] idle_bus;

    if (!$value$plusargs("vectors=%s", path)) path = "scalar_vectors.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", operation, first, second, third,
                   integer_first, integer_second, immediate, flags, source, expected,
                   expected_exponent) == 11) begin
      if (operation != CONVERT) begin
        load_float(4'd4, first[25:0]);
        load_float(4'd5, second);
        load_float(4'd6, third);
      end
      load_integer(4'd1, integer_first);
      load_integer(4'd2, integer_second);

      lane_registers = '0;
      lane_registers[source*44 +: 44] = first[43:0];
      command_source = SOURCES'(1) << source;
      case (operation)
        EXPONENT:          issue(operation, 4'd3, 4'd4, 4'd0, 4'd0, immediate, flags);
        IADD, ILIMIT:      issue(operation, 4'd3, 4'd1, 4'd2, 4'd0, immediate, flags);
        4'd7, FIXED:       issue(operation, 4'd7, 4'd4, 4'd2, 4'd6, immediate, flags);
        default:           issue(operation, 4'd7, 4'd4, 4'd5, 4'd6, immediate, flags);
      endcase
      repeat (latency[operation] - 1) @(negedge clk);

      checked++;
      if (operation == FIXED) begin
        if ({fixed_one, fixed_mantissa} !== expected[16:0] || fixed_exponent !== expected_exponent) begin
          errors++;
          if (errors < 20) $display("mismatch fixed %h flags %h target %h+%h: %b %h %h, expected %h %h",
                                    first[25:0], flags, integer_second, immediate, fixed_one, fixed_mantissa,
                                    fixed_exponent, expected[16:0], expected_exponent);
        end
      end else begin
        if (operation >= EXPONENT) observed = 26'(dut.integer_entry[3].exponent_register);
        else observed = dut.float_entry[7].scalar_register;
        if (observed !== expected) begin
          errors++;
          if (errors < 20) $display("mismatch operation %0d %h %h %h int %h %h imm %h flags %h: %h, expected %h",
                                    operation, first, second, third, integer_first, integer_second, immediate,
                                    flags, observed, expected);
        end
      end
    end
    $fclose(file);

    // Idle command fields: a SUB of 12 - 2 into register 7, shown with
    // command_valid low, must leave register 7 and its bus value at 1.0.
    load_float(4'd7, {8'd127, 18'h20000});
    load_float(4'd4, {8'd130, 18'h30000});
    load_float(4'd5, {8'd128, 18'h20000});
    issue(FIXED, 4'd0, 4'd7, 4'd0, 4'd0, 10'd0, 4'd0);
    idle_bus = {fixed_one, fixed_exponent, fixed_mantissa};
    command_operation = 4'd2;
    command_destination = 4'd7;
    command_first = FLOATS'(1) << 4;
    command_second = FLOATS'(1) << 5;
    repeat (8) @(negedge clk);
    issue(FIXED, 4'd0, 4'd7, 4'd0, 4'd0, 10'd0, 4'd0);
    checked++;
    if ({fixed_one, fixed_exponent, fixed_mantissa} !== idle_bus
        || dut.float_entry[7].scalar_register !== {8'd127, 18'h20000}) begin
      errors++;
      $display("idle command changed register 7: %h, bus %h, expected %h, bus %h",
               dut.float_entry[7].scalar_register, {fixed_one, fixed_exponent, fixed_mantissa},
               {8'd127, 18'h20000}, idle_bus);
    end

    // A fixed command with destination 1 loads the span bus and leaves the
    // lanes' bus as it was.
    load_float(5'd19, {8'd127, 18'h20000});
    repeat (2) @(negedge clk);
    issue(FIXED, 5'd1, 5'd19, 5'd0, 5'd0, 10'd0, 4'd0);
    checked++;
    if (span_mantissa !== 16'd16384 || span_exponent !== -10'sd14
        || {fixed_one, fixed_exponent, fixed_mantissa} !== idle_bus) begin
      errors++;
      $display("span bus %h %h, lanes' bus %h, expected 4000 3f2 and %h", span_mantissa, span_exponent,
               {fixed_one, fixed_exponent, fixed_mantissa}, idle_bus);
    end

    $display("checked %0d vectors, %0d mismatches", checked, errors);
    if (errors == 0 && checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
