// ------------------------------------------------------------------
// fakeram7_64x256.sv
// Simulation model of the 64x256 single-port SRAM
// ------------------------------------------------------------------

// Each model counts its clock edges, reads and writes in this package, so
// that a testbench can check them without a path into the design. Both
// models carry the same package behind one guard, because builds list them
// in either order. Yosys reads the models only as black boxes and cannot
// parse the package, so it is left out where SYNTHESIS is defined.
`ifndef SYNTHESIS
`ifndef FAKERAM7_ACCESS_PKG
`define FAKERAM7_ACCESS_PKG
package fakeram7_access_pkg;

  string       names  [$];
  int          depths [$];
  int unsigned edges  [$];
  int unsigned reads  [$];
  int unsigned writes [$];

  function automatic int add_macro(input string name, input int depth);
    names.push_back(name);
    depths.push_back(depth);
    edges.push_back(0);
    reads.push_back(0);
    writes.push_back(0);
    return names.size() - 1;
  endfunction

  // same decode as the models' own access
  function automatic void count(input int index, input logic ce, input logic we);
    if (index < 0) begin
      return;
    end
    edges[index]++;
    if (ce) begin
      if (we) begin
        writes[index]++;
      end else begin
        reads[index]++;
      end
    end
  endfunction

endpackage
`endif
`endif

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];

  // read data changes only on a read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // access counts
`ifndef SYNTHESIS
  int index = -1;

  initial begin
    index = fakeram7_access_pkg::add_macro($sformatf("%m"), 64);
  end

  always @(posedge clk) begin
    fakeram7_access_pkg::count(index, ce_in, we_in);
  end
`endif

endmodule
