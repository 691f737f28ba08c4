module bse
  import bse_pkg::*;
(
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         core_rst_n,
  input  logic         presetn,

  input  logic         est_tvalid,
  output logic         est_tready,
  input  logic [127:0] est_tdata,
  input  logic         est_tlast,
  input  logic [15:0]  est_tuser,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [63:0]  res_tdata,
  output logic         res_tlast,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic rst;
  logic preset;

  bse_config_t cfg_staged;
  logic        cfg_staged_valid;
  logic [2:0]  err_event;
  logic        subband_done;
  logic        core_busy;

  logic         est_wr_valid;
  logic         est_wr_bank;
  logic [1:0]   est_wr_group;
  logic [7:0]   est_wr_addr;
  logic [127:0] est_wr_data;

  logic [1:0]      est_bank_full;
  logic [1:0]      est_bank_error;
  logic [1:0][2:0] est_bank_cause;
  logic [1:0][4:0] est_bank_count;
  logic [1:0][7:0] est_bank_id;
  logic [1:0]      est_bank_release;
  logic            ingest_busy;

  logic       acc_start;
  logic       acc_bank;
  logic       acc_error;
  logic [2:0] acc_cause;
  logic [4:0] acc_count;
  logic [7:0] acc_id;
  logic       fetch_busy;

  logic         bc_valid_next;
  logic         bc_valid;
  logic [511:0] bc_data;
  logic         bc_first;
  logic         bc_last;
  logic         bc_prb_last;
  logic         bc_final;
  logic         bc_bank;

  logic                  lane_load;
  logic [LANES-1:0][3:0] lane_u;
  logic [LANES-1:0][3:0] lane_v;
  logic [LANES-1:0]      lane_live;

  logic [LANES-1:0]       dump_valid;
  logic [LANES-1:0][3:0]  dump_u;
  logic [LANES-1:0][3:0]  dump_v;
  logic [LANES-1:0][40:0] dump_re;
  logic [LANES-1:0][40:0] dump_im;
  logic [LANES-1:0]       power_valid;
  logic [LANES-1:0][3:0]  power_user;
  logic [LANES-1:0][4:0]  power_beam;
  logic [LANES-1:0][34:0] power_value;

  logic [1:0]           corr_bank_busy;
  logic [1:0]           corr_bank_full;
  bse_bank_desc_t [1:0] bank_desc;
  logic [1:0]           corr_bank_release;

  logic        sel_rd_bank;
  logic        sel_corr_ce;
  logic [7:0]  sel_corr_addr;
  logic        sel_pow_ce;
  logic [7:0]  sel_pow_addr;
  logic [63:0] sel_corr_rdata;
  logic [63:0] sel_pow_rdata;

  logic        res_room;
  logic        res_push;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_pending;

  // resets
  bse_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (rst)
  );

  bse_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_out   (preset)
  );

  // estimate path
  bse_ingest u_ingest (
    .clk              (clk_core),
    .rst              (rst),
    .test_en          (scan_en),
    .est_tvalid       (est_tvalid),
    .est_tready       (est_tready),
    .est_tdata        (est_tdata),
    .est_tlast        (est_tlast),
    .est_tuser        (est_tuser),
    .cfg_staged_valid (cfg_staged_valid),
    .est_wr_valid     (est_wr_valid),
    .est_wr_bank      (est_wr_bank),
    .est_wr_group     (est_wr_group),
    .est_wr_addr      (est_wr_addr),
    .est_wr_data      (est_wr_data),
    .est_bank_full    (est_bank_full),
    .est_bank_error   (est_bank_error),
    .est_bank_cause   (est_bank_cause),
    .est_bank_count   (est_bank_count),
    .est_bank_id      (est_bank_id),
    .est_bank_release (est_bank_release),
    .err_event        (err_event),
    .ingest_busy      (ingest_busy)
  );

  bse_fetch u_fetch (
    .clk              (clk_core),
    .rst              (rst),
    .test_en          (scan_en),
    .est_wr_valid     (est_wr_valid),
    .est_wr_bank      (est_wr_bank),
    .est_wr_group     (est_wr_group),
    .est_wr_addr      (est_wr_addr),
    .est_wr_data      (est_wr_data),
    .est_bank_full    (est_bank_full),
    .est_bank_error   (est_bank_error),
    .est_bank_cause   (est_bank_cause),
    .est_bank_count   (est_bank_count),
    .est_bank_id      (est_bank_id),
    .est_bank_release (est_bank_release),
    .corr_bank_busy   (corr_bank_busy),
    .acc_start        (acc_start),
    .acc_bank         (acc_bank),
    .acc_error        (acc_error),
    .acc_cause        (acc_cause),
    .acc_count        (acc_count),
    .acc_id           (acc_id),
    .bc_valid_next    (bc_valid_next),
    .bc_valid         (bc_valid),
    .bc_data          (bc_data),
    .bc_first         (bc_first),
    .bc_last          (bc_last),
    .bc_prb_last      (bc_prb_last),
    .bc_final         (bc_final),
    .bc_bank          (bc_bank),
    .lane_load        (lane_load),
    .lane_u           (lane_u),
    .lane_v           (lane_v),
    .lane_live        (lane_live),
    .fetch_busy       (fetch_busy)
  );

  // multiply-accumulate lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bse_lane u_lane (
      .clk           (clk_core),
      .rst           (rst),
      .test_en       (scan_en),
      .bc_valid_next (bc_valid_next),
      .bc_valid      (bc_valid),
      .bc_data       (bc_data),
      .bc_first      (bc_first),
      .bc_last       (bc_last),
      .bc_prb_last   (bc_prb_last),
      .lane_load     (lane_load),
      .lane_u        (lane_u[l]),
      .lane_v        (lane_v[l]),
      .lane_live     (lane_live[l]),
      .dump_valid    (dump_valid[l]),
      .dump_u        (dump_u[l]),
      .dump_v        (dump_v[l]),
      .dump_re       (dump_re[l]),
      .dump_im       (dump_im[l]),
      .power_valid   (power_valid[l]),
      .power_user    (power_user[l]),
      .power_beam    (power_beam[l]),
      .power_value   (power_value[l])
    );
  end

  bse_store u_store (
    .clk               (clk_core),
    .rst               (rst),
    .test_en           (scan_en),
    .fetch_busy        (fetch_busy),
    .ingest_busy       (ingest_busy),
    .result_busy       (res_pending),
    .core_busy         (core_busy),
    .acc_start         (acc_start),
    .acc_bank          (acc_bank),
    .acc_error         (acc_error),
    .acc_cause         (acc_cause),
    .acc_count         (acc_count),
    .acc_id            (acc_id),
    .cfg_staged        (cfg_staged),
    .bc_valid          (bc_valid),
    .bc_first          (bc_first),
    .bc_last           (bc_last),
    .bc_final          (bc_final),
    .bc_bank           (bc_bank),
    .dump_valid        (dump_valid),
    .dump_u            (dump_u),
    .dump_v            (dump_v),
    .dump_re           (dump_re),
    .dump_im           (dump_im),
    .power_valid       (power_valid),
    .power_user        (power_user),
    .power_beam        (power_beam),
    .power_value       (power_value),
    .corr_bank_busy    (corr_bank_busy),
    .corr_bank_full    (corr_bank_full),
    .bank_desc         (bank_desc),
    .corr_bank_release (corr_bank_release),
    .sel_rd_bank       (sel_rd_bank),
    .sel_corr_ce       (sel_corr_ce),
    .sel_corr_addr     (sel_corr_addr),
    .sel_pow_ce        (sel_pow_ce),
    .sel_pow_addr      (sel_pow_addr),
    .sel_corr_rdata    (sel_corr_rdata),
    .sel_pow_rdata     (sel_pow_rdata)
  );

  // selection and results
  bse_select u_select (
    .clk               (clk_core),
    .rst               (rst),
    .test_en           (scan_en),
    .corr_bank_full    (corr_bank_full),
    .bank_desc         (bank_desc),
    .corr_bank_release (corr_bank_release),
    .sel_rd_bank       (sel_rd_bank),
    .sel_corr_ce       (sel_corr_ce),
    .sel_corr_addr     (sel_corr_addr),
    .sel_pow_ce        (sel_pow_ce),
    .sel_pow_addr      (sel_pow_addr),
    .sel_corr_rdata    (sel_corr_rdata),
    .sel_pow_rdata     (sel_pow_rdata),
    .res_room          (res_room),
    .res_push          (res_push),
    .res_data          (res_data),
    .res_last          (res_last)
  );

  bse_writer u_writer (
    .clk          (clk_core),
    .rst          (rst),
    .test_en      (scan_en),
    .res_push     (res_push),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_room     (res_room),
    .res_pending  (res_pending),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .subband_done (subband_done)
  );

  // configuration and status
  bse_registers u_registers (
    .pclk             (pclk),
    .preset           (preset),
    .clk              (clk_core),
    .rst              (rst),
    .test_en          (scan_en),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .cfg_staged       (cfg_staged),
    .cfg_staged_valid (cfg_staged_valid),
    .err_event        (err_event),
    .subband_done     (subband_done),
    .core_busy        (core_busy)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
