// ------------------------------------------------------------------
// pallene_reset_sync.sv
// Reset pin synchronizer with test bypass
// ------------------------------------------------------------------

module pallene_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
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

endmodule
