// ------------------------------------------------------------------
// pallene_reset_sync.sv
// Reset pin synchronizer with test bypass
// ------------------------------------------------------------------

module pallene_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_ports
);

  logic first_q;
  logic second_q;

  // The synchronizer is held clear in test mode and ORed with the pin,
  // in place of a mux. A mux lets synthesis add its consensus term, which
  // passes the raw pin on even with test_mode at 0.
  always_ff @(posedge clk) begin
    first_q  <= ~rst_n & ~test_mode;
    second_q <= first_q;
  end

  // test bypass
  assign rst = (test_mode & ~rst_n) | second_q;

  // The ready outputs fall with the synchronized pin, ahead of the edge at
  // which rst first clears the logic behind them, so no transfer is taken
  // at that edge. Without the bypass, no path runs from the pin to a port.
  assign rst_ports = second_q;

endmodule
