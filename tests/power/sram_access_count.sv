// ----------------------------------------------------------------------------
// sram_access_count.sv  access cycles of each memory wrapper
// ----------------------------------------------------------------------------

// Bound into every nsp_sram. A request in cycle t reaches the macro's ce_in
// in cycle t+1, and the macro samples it on the edge that ends that cycle.
module sram_access_count (
  input logic clk,
  input logic request,
  input logic write,
  input logic ram_enable
);

  longint unsigned cycles       = 0;
  longint unsigned requests     = 0;
  longint unsigned writes       = 0;
  longint unsigned enabled      = 0;
  longint unsigned first_access = 0;
  longint unsigned last_access  = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (request === 1'b1) begin
      requests    <= requests + 1;
      last_access <= cycles;
      if (requests == 0) first_access <= cycles;
    end
    if (request === 1'b1 && write === 1'b1) writes <= writes + 1;
    if (ram_enable === 1'b1) enabled <= enabled + 1;
  end

  final
    $display("SRAM_ACCESS %m cycles %0d requests %0d writes %0d ce_cycles %0d first %0d last %0d",
             cycles, requests, writes, enabled, first_access, last_access);

endmodule

bind nsp_sram sram_access_count u_access_count (
  .clk        (clk),
  .request    (request),
  .write      (write),
  .ram_enable (ram_enable)
);
