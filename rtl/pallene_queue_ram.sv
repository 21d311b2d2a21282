// ------------------------------------------------------------------
// pallene_queue_ram.sv
// Result queue, one 128x64 SRAM macro
// ------------------------------------------------------------------

module pallene_queue_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // macro clock gate
  logic access;
  logic macro_clk;

  assign access = write_enable | read_enable;

  // Scan shift loads random values into the access registers, so the macro
  // is deselected and unwritten while scan_en is high. The gate still opens
  // in shift and keeps the macro's clock pin timed in every mode.
  logic select;
  logic write;

  assign select = access & ~scan_en;
  assign write  = write_enable & ~scan_en;

  // The macro holds nothing that a reset must clear, so only an access
  // opens its gate. Scan shift opens it too.
  pallene_clock_gate u_gate (
    .clk       (clk),
    .enable    (access),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // the write takes the port
  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
