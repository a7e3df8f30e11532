// Stencil cache bank

module stencil_bank
  import zrop_pkg::*;
(
  input  logic                   clk,
  input  logic                   chip_enable,
  input  logic                   write_enable,
  input  logic [BANK_ADDR_W-1:0] address,
  input  logic [WORD_W-1:0]      write_data,
  output logic [WORD_W-1:0]      read_data
);

  // Samples 0 to 7
  fakeram_256x64 u_half0 (
    .rd_out(read_data[63:0]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[63:0]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // Samples 8 to 15
  fakeram_256x64 u_half1 (
    .rd_out(read_data[127:64]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[127:64]),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
