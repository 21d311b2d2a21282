// ------------------------------------------------------------------
// clock_gates_probe.sv
// Rising edges of one gated clock
// ------------------------------------------------------------------

module clock_gates_probe (
  input logic clk,
  input logic access,
  input logic write
);

  timeunit 1ns;
  timeprecision 1ps;

  int probe;

  initial begin
    probe = clock_gates_pkg::register_probe($sformatf("%m"));
  end

  // sampled as the macro or the gated flops sample them
  always @(posedge clk) begin
    clock_gates_pkg::note_edge(probe, access, write);
  end

endmodule
