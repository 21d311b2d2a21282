// ------------------------------------------------------------------
// pallene_sram_bank.sv
// Peak bank, one 64x256 SRAM macro
// ------------------------------------------------------------------

module pallene_sram_bank (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  // Frame control never reads and writes one bank in the same cycle.
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (write_enable | read_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
