// ==========================================================================
// pmap_bank_ram.sv  One map bank, 128 words of 64 bits
// ==========================================================================

module pmap_bank_ram
  import pmap_pkg::*;
(
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [ADDRESS_W-1:0]  read_address,
  output logic [WORD_W-1:0]     read_data,
  input  logic                  write_enable,
  input  logic [ADDRESS_W-1:0]  write_address,
  input  logic [WORD_W-1:0]     write_data,
  input  logic [WORD_W-1:0]     write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
