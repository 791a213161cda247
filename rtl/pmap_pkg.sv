// ==========================================================================
// pmap_pkg.sv  PMAP sizes, field positions and shared types
// ==========================================================================

package pmap_pkg;

  // Sizing
  localparam int UPDATE_LANES   = 4;
  localparam int DET_LANES      = 4;
  localparam int SLICES         = 8;
  localparam int BANKS          = 16;
  localparam int BANK_WORDS     = 128;
  localparam int FIFO_DEPTH     = 16;
  localparam int SWEEP_CREDITS  = 2;
  localparam int PLOT_SLOTS     = 16;
  localparam int PLOT_FIFO_DEPTH = 16;
  localparam int SLICE_CHAINS   = 4;
  localparam int CORE_CHAINS    = 5;
  localparam int TOP_CHAINS     = SLICES + CORE_CHAINS + 1;

  // Widths
  localparam int REPORT_W       = 64;
  localparam int LINK_W         = DET_LANES * REPORT_W;
  localparam int WORD_W         = 64;
  localparam int RECORD_W       = 16;
  localparam int SWEEP_W        = 44;
  localparam int PLOT_W         = 128;

  // Report word fields
  localparam int KIND_BIT       = 63;
  localparam int DET_RANGE_LSB  = 55;
  localparam int DET_AZ_LSB     = 47;
  localparam int DET_BEAM_LSB   = 43;
  localparam int DET_DOP_LSB    = 38;
  localparam int DET_AMP_LSB    = 22;
  localparam int DET_RSVD_MSB   = 21;
  localparam int MRK_AZ_LSB     = 55;
  localparam int MRK_BLANK_BIT  = 54;
  localparam int MRK_RSVD_MSB   = 53;

  // Record fields
  localparam int REC_SCORE_LSB  = 10;
  localparam int REC_WIN_LSB    = 2;
  localparam int REC_DECL_BIT   = 1;
  localparam int REC_CLUS_BIT   = 0;

  // Sweep result beat fields
  localparam int SWP_TOKEN_BIT  = 43;
  localparam int SWP_AZ_LSB     = 35;
  localparam int SWP_WORD_LSB   = 32;
  localparam int SWP_CLUS_LSB   = 28;
  localparam int SWP_DECL_LSB   = 24;
  localparam int SWP_SCORE_LSB  = 0;

  // Plot beat fields
  localparam int PLT_TRUNC_BIT  = 127;
  localparam int PLT_EXTENT_BIT = 126;
  localparam int PLT_AZF_LSB    = 118;
  localparam int PLT_AZL_LSB    = 110;
  localparam int PLT_RGF_LSB    = 102;
  localparam int PLT_RGL_LSB    = 94;
  localparam int PLT_COUNT_LSB  = 79;
  localparam int PLT_SSUM_LSB   = 58;
  localparam int PLT_RSUM_LSB   = 30;
  localparam int PLT_ASUM_LSB   = 0;
  localparam int PLT_COUNT_W    = 15;
  localparam int PLT_SSUM_W     = 21;
  localparam int PLT_RSUM_W     = 28;
  localparam int PLT_ASUM_W     = 30;

  // Register offsets
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_COMMAND        = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h014;
  localparam logic [11:0] REG_AMP_THR01      = 12'h020;
  localparam logic [11:0] REG_AMP_THR2       = 12'h024;
  localparam logic [11:0] REG_DOPPLER_MASK   = 12'h028;
  localparam logic [11:0] REG_BEAM_MASK      = 12'h02C;
  localparam logic [11:0] REG_SWEEP_CFG      = 12'h030;
  localparam logic [11:0] REG_PLOT_CFG       = 12'h034;
  localparam logic [31:0] ID_VALUE           = 32'h504D_4150;

  // Static configuration, as the slices take it
  typedef struct packed {
    logic [15:0] thr1;
    logic [15:0] thr2;
    logic [15:0] thr3;
    logic [31:0] doppler_mask;
    logic [15:0] beam_mask;
    logic [6:0]  guard;
    logic [3:0]  m;
    logic [3:0]  n;
    logic [5:0]  score_thr;
    logic [5:0]  decay;
  } slice_cfg_t;

  // Configuration and status words between the clock domains
  typedef struct packed {
    slice_cfg_t  slice;
    logic [6:0]  extent_limit;
    logic        confirmed_only;
    logic        clear;
  } core_cfg_t;

  typedef struct packed {
    logic [15:0] overflow_count;
    logic        clear_busy;
  } core_status_t;

  localparam slice_cfg_t SLICE_CFG_RESET = '{
    thr1:         16'h0100,
    thr2:         16'h0400,
    thr3:         16'h1000,
    doppler_mask: 32'hFFFF_FFFF,
    beam_mask:    16'hFFFF,
    guard:        7'd2,
    m:            4'd3,
    n:            4'd4,
    score_thr:    6'd8,
    decay:        6'd1
  };

  localparam core_cfg_t CORE_CFG_RESET = '{
    slice:          SLICE_CFG_RESET,
    extent_limit:   7'd32,
    confirmed_only: 1'b0,
    clear:          1'b0
  };

  // Slice operations
  localparam int BANK_W         = $clog2(BANKS);
  localparam int ADDRESS_W      = $clog2(BANK_WORDS);
  localparam int WORD_ID_W      = BANK_W + ADDRESS_W;
  localparam int RECORDS        = WORD_W / RECORD_W;
  localparam int MAINT_PRIORITY_WAIT = 8;

  typedef enum logic [1:0] {
    OP_DETECT = 2'd0,
    OP_SWEEP  = 2'd1,
    OP_CLEAR  = 2'd2
  } op_kind_t;

  // Link FIFO entry, decoded when written
  typedef struct packed {
    logic                       marker;
    logic                       blank;
    logic [7:0]                 azimuth;
    logic [2:0]                 word;
    logic [RECORDS-1:0][1:0]    weight;
  } link_entry_t;

  // Operation in the issue register of a lane
  typedef struct packed {
    op_kind_t                   kind;
    logic [BANK_W-1:0]          bank;
    logic [ADDRESS_W-1:0]       address;
    logic [RECORDS-1:0][3:0]    weight;
    logic                       loop;
  } lane_op_t;

endpackage
