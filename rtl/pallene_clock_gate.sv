// ------------------------------------------------------------------
// pallene_clock_gate.sv
// Integrated clock gate wrapper with reset term
// ------------------------------------------------------------------

module pallene_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // A synchronous reset must reach the gated flops, so it opens the gate.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
