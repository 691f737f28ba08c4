package bse_pkg;

  localparam int LANES = 8;
  localparam int NUM_USERS = 16;
  localparam int NUM_BEAMS = 32;
  localparam int NUM_PRBS = 8;

  typedef struct packed {
    logic [4:0]        corr_shift;
    logic [3:0]        max_picks;
    logic [21:0]       sinr_min;
    logic [31:0][23:0] noise_floor;
  } bse_config_t;

  typedef struct packed {
    logic        error;
    logic [2:0]  cause;
    logic [4:0]  cand_count;
    logic [7:0]  subband_id;
    bse_config_t settings;
  } bse_bank_desc_t;

endpackage
