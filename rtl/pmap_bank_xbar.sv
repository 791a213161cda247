// ==========================================================================
// pmap_bank_xbar.sv  Lane to bank crossbar
// ==========================================================================

module pmap_bank_xbar
  import pmap_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  check_enable,

  input  logic [UPDATE_LANES-1:0]               lane_read_valid,
  input  logic [UPDATE_LANES-1:0][BANK_W-1:0]   lane_read_bank,
  input  logic [UPDATE_LANES-1:0][ADDRESS_W-1:0] lane_read_address,
  input  logic [UPDATE_LANES-1:0][BANK_W-1:0]   lane_data_bank,
  output logic [UPDATE_LANES-1:0][WORD_W-1:0]   lane_read_data,

  input  logic [UPDATE_LANES-1:0]               lane_write_valid,
  input  logic [UPDATE_LANES-1:0][BANK_W-1:0]   lane_write_bank,
  input  logic [UPDATE_LANES-1:0][ADDRESS_W-1:0] lane_write_address,
  input  logic [UPDATE_LANES-1:0][WORD_W-1:0]   lane_write_data,
  input  logic [UPDATE_LANES-1:0][WORD_W-1:0]   lane_write_mask,

  input  logic                                  clear_active,
  input  logic [ADDRESS_W-1:0]                  clear_address,

  output logic [BANKS-1:0]                      bank_read_enable,
  output logic [BANKS-1:0][ADDRESS_W-1:0]       bank_read_address,
  input  logic [BANKS-1:0][WORD_W-1:0]          bank_read_data,
  output logic [BANKS-1:0]                      bank_write_enable,
  output logic [BANKS-1:0][ADDRESS_W-1:0]       bank_write_address,
  output logic [BANKS-1:0][WORD_W-1:0]          bank_write_data,
  output logic [BANKS-1:0][WORD_W-1:0]          bank_write_mask
);

  localparam int LANES = UPDATE_LANES;

  logic [BANKS-1:0][LANES-1:0] read_select;
  logic [BANKS-1:0][LANES-1:0] write_select;

  // ------------------------------------------------------------------------
  // Read address and write ports
  // ------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ADDRESS_W-1:0] read_address;
      logic [ADDRESS_W-1:0] write_address;
      logic [WORD_W-1:0]    write_data;
      logic [WORD_W-1:0]    write_mask;

      read_address = '0;
      write_address = '0;
      write_data = '0;
      write_mask = '0;
      for (int l = 0; l < LANES; l++) begin
        read_select[b][l] = lane_read_valid[l] & (lane_read_bank[l] == BANK_W'(b));
        write_select[b][l] = lane_write_valid[l] & (lane_write_bank[l] == BANK_W'(b));
        read_address = read_address | (read_select[b][l] ? lane_read_address[l] : '0);
        write_address = write_address | (write_select[b][l] ? lane_write_address[l] : '0);
        write_data = write_data | (write_select[b][l] ? lane_write_data[l] : '0);
        write_mask = write_mask | (write_select[b][l] ? lane_write_mask[l] : '0);
      end

      bank_read_enable[b] = |read_select[b];
      bank_read_address[b] = read_address;

      // The map clear owns every write port while it runs
      bank_write_enable[b] = clear_active | (|write_select[b]);
      bank_write_address[b] = clear_active ? clear_address : write_address;
      bank_write_data[b] = clear_active ? '0 : write_data;
      bank_write_mask[b] = clear_active ? '1 : write_mask;
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_read_data[l] = bank_read_data[lane_data_bank[l]];
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int b = 0; b < BANKS; b++) begin
        int readers;
        int writers;

        readers = 0;
        writers = 0;
        for (int l = 0; l < LANES; l++) begin
          readers = readers + int'(read_select[b][l]);
          writers = writers + int'(write_select[b][l]);
        end
        assert (readers <= 1);
        assert (writers <= 1);
        assert (!(clear_active && writers != 0));
      end
    end
  end

endmodule
