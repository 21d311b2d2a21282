// ------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv
// Simulation model of the integrated clock gate cell
// ------------------------------------------------------------------

// Each gate counts the rising edges that it passes in this package, so that
// a testbench can compare the edges of gates without a path into the
// design. ICG_EDGE_COUNT tells a testbench compiled after this file that the
// counts exist. Yosys reads the model only as a black box and cannot parse
// the package, so it is left out where SYNTHESIS is defined.
`ifndef SYNTHESIS
`define ICG_EDGE_COUNT
package icg_edge_pkg;

  string       names [$];
  int unsigned edges [$];

  function automatic int add_gate(input string name);
    names.push_back(name);
    edges.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void count(input int index);
    if (index >= 0) begin
      edges[index]++;
    end
  endfunction

endpackage
`endif

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

`ifndef SYNTHESIS
  int gate_index = -1;

  initial begin
    gate_index = icg_edge_pkg::add_gate($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    icg_edge_pkg::count(gate_index);
  end
`endif

endmodule
