// ------------------------------------------------------------------
// latency_bank_probe.sv
// Reads at one bank macro
// ------------------------------------------------------------------

module latency_bank_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [5:0] addr_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // sampled at the edge that performs the read
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      latency_events_pkg::note_read($realtime, addr_in, $sformatf("%m"));
    end
  end

endmodule
