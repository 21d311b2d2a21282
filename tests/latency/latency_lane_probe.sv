// ------------------------------------------------------------------
// latency_lane_probe.sv
// First pairing of each pixel at a lane's score register
// ------------------------------------------------------------------

module latency_lane_probe (
  input logic        clk,
  input logic        out_active,
  input logic        out_first,
  input logic [15:0] out_a_bin,
  input logic [15:0] out_b_bin
);

  timeunit 1ns;
  timeprecision 1ps;

  // sampled at the edge that ends the cycle in which the register holds it
  always @(posedge clk) begin
    if (out_active && out_first) begin
      latency_events_pkg::note_first($realtime, out_a_bin, out_b_bin, $sformatf("%m"));
    end
  end

endmodule
