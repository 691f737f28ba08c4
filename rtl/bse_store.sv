module bse_store
  import bse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  input  logic                    fetch_busy,
  input  logic                    ingest_busy,
  input  logic                    result_busy,
  output logic                    core_busy,

  input  logic                    acc_start,
  input  logic                    acc_bank,
  input  logic                    acc_error,
  input  logic [2:0]              acc_cause,
  input  logic [4:0]              acc_count,
  input  logic [7:0]              acc_id,
  input  bse_config_t             cfg_staged,

  input  logic                    bc_valid,
  input  logic                    bc_first,
  input  logic                    bc_last,
  input  logic                    bc_final,
  input  logic                    bc_bank,

  input  logic [LANES-1:0]        dump_valid,
  input  logic [LANES-1:0][3:0]   dump_u,
  input  logic [LANES-1:0][3:0]   dump_v,
  input  logic [LANES-1:0][40:0]  dump_re,
  input  logic [LANES-1:0][40:0]  dump_im,
  input  logic [LANES-1:0]        power_valid,
  input  logic [LANES-1:0][3:0]   power_user,
  input  logic [LANES-1:0][4:0]   power_beam,
  input  logic [LANES-1:0][34:0]  power_value,

  output logic [1:0]              corr_bank_busy,
  output logic [1:0]              corr_bank_full,
  output bse_bank_desc_t [1:0]    bank_desc,
  input  logic [1:0]              corr_bank_release,

  input  logic                    sel_rd_bank,
  input  logic                    sel_corr_ce,
  input  logic [7:0]              sel_corr_addr,
  input  logic                    sel_pow_ce,
  input  logic [7:0]              sel_pow_addr,
  output logic [63:0]             sel_corr_rdata,
  output logic [63:0]             sel_pow_rdata
);

  localparam int SLOT_BITS = $clog2(2 * LANES);
  localparam int LANE_BITS = $clog2(LANES);

  logic gclk;
  logic gate_en_q;
  logic gate_en_d;

  logic [1:0] writing_q;
  logic [1:0] full_q;

  logic lane_bank;
  logic lane_final;
  logic events;

  logic                 dump_start;
  logic                 dumping_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [LANES-1:0]     dump_mask_q;
  logic                 dump_bank_q;
  logic                 final_pending_q;
  logic                 final_bank_q;
  logic [LANE_BITS-1:0] slot_lane;
  logic                 slot_conj;
  logic                 slot_active;
  logic                 slot_live;
  logic [3:0]           slot_u;
  logic [3:0]           slot_v;
  logic [40:0]          slot_re;
  logic [40:0]          slot_im;

  logic               round_valid_q;
  logic signed [40:0] round_re_q;
  logic signed [40:0] round_im_q;
  logic [4:0]         round_shift_q;
  logic [3:0]         round_u_q;
  logic [3:0]         round_v_q;
  logic               round_conj_q;
  logic               round_bank_q;

  logic               shifted_valid_q;
  logic signed [40:0] shifted_re_q;
  logic signed [40:0] shifted_im_q;
  logic               shifted_re_up_q;
  logic               shifted_im_up_q;
  logic [3:0]         shifted_u_q;
  logic [3:0]         shifted_v_q;
  logic               shifted_conj_q;
  logic               shifted_bank_q;
  logic signed [40:0] shifted_re;
  logic signed [40:0] shifted_im;
  logic               re_up;
  logic               im_up;
  logic               clamp_valid_q;
  logic signed [41:0] clamp_re_q;
  logic signed [41:0] clamp_im_q;
  logic [3:0]         clamp_u_q;
  logic [3:0]         clamp_v_q;
  logic               clamp_conj_q;
  logic               clamp_bank_q;
  logic signed [23:0] corr_re;
  logic signed [23:0] corr_im;
  logic signed [23:0] corr_im_out;

  logic [1:0]  corr_wr_q;
  logic [7:0]  corr_wr_addr_q;
  logic [63:0] corr_wr_data_q;
  logic        corr_rd_bank_q;
  logic [1:0][63:0] corr_rdata;

  logic [LANES-1:0]        power_pend_q;
  logic [LANES-1:0][31:0]  power_even_q;
  logic [LANES-1:0][63:0]  power_word_q;
  logic [LANES-1:0][7:0]   power_addr_q;
  logic [LANES-1:0]        power_bank_q;
  logic [LANES-1:0]        power_grant;
  logic                    power_drain;
  logic [63:0]             power_drain_word;
  logic [7:0]              power_drain_addr;
  logic                    power_drain_bank;
  logic [1:0]              power_wr_q;
  logic [7:0]              power_wr_addr_q;
  logic [63:0]             power_wr_data_q;
  logic                    power_rd_bank_q;
  logic [1:0][63:0]        power_rdata;

  logic pipeline_empty;

  // unit clock gate
  assign pipeline_empty = ~dumping_q & ~round_valid_q & ~shifted_valid_q & ~clamp_valid_q & (corr_wr_q == '0)
                          & (power_pend_q == '0) & (power_wr_q == '0);
  assign gate_en_d = ~pipeline_empty | final_pending_q | (dump_valid != '0) | (power_valid != '0);
  assign events = acc_start | (bc_valid & (bc_first | bc_last)) | (dump_valid != '0) | (power_valid != '0)
                  | sel_corr_ce | sel_pow_ce;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_en_q <= 1'b0;
    end else begin
      gate_en_q <= gate_en_d;
    end
  end

  bse_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q | events | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // bank state
  for (genvar j = 0; j < 2; j++) begin : g_bank_state
    logic start;
    logic done;

    assign start = acc_start & (acc_bank == 1'(j));
    assign done = final_pending_q & pipeline_empty & (final_bank_q == 1'(j));

    always_ff @(posedge clk) begin
      if (rst) begin
        writing_q[j] <= 1'b0;
        full_q[j] <= 1'b0;
      end else begin
        if (start) begin
          writing_q[j] <= ~acc_error;
        end else if (done) begin
          writing_q[j] <= 1'b0;
        end
        if (start & acc_error) begin
          full_q[j] <= 1'b1;
        end else if (done) begin
          full_q[j] <= 1'b1;
        end else if (corr_bank_release[j]) begin
          full_q[j] <= 1'b0;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (start) begin
        bank_desc[j].error <= acc_error;
        bank_desc[j].cause <= acc_cause;
        bank_desc[j].cand_count <= acc_count;
        bank_desc[j].subband_id <= acc_id;
        bank_desc[j].settings <= cfg_staged;
      end
    end
  end

  assign corr_bank_busy = writing_q | full_q;
  assign corr_bank_full = full_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= ingest_busy | fetch_busy | (writing_q != '0) | (full_q != '0) | result_busy;
    end
  end

  // pass tags for the lane outputs
  // the fetch unit leaves more cycles between subbands than the lane latency,
  // so the bank taken at a pass's first sample still holds for its last dump
  always_ff @(posedge gclk) begin
    if (bc_valid & bc_first) begin
      lane_bank <= bc_bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_final <= 1'b0;
    end else if (bc_valid & bc_last & bc_final) begin
      lane_final <= 1'b1;
    end else if (dump_start) begin
      lane_final <= 1'b0;
    end
  end

  // dump sequencer, two write slots a lane
  assign dump_start = dump_valid != '0;
  assign slot_lane = LANE_BITS'(slot_q >> 1);
  assign slot_conj = slot_q[0];
  assign slot_active = dumping_q & slot_live & (~slot_conj | (slot_u != slot_v));

  always_comb begin
    slot_live = 1'b0;
    slot_u = '0;
    slot_v = '0;
    slot_re = '0;
    slot_im = '0;
    for (int l = 0; l < LANES; l++) begin
      if (slot_lane == LANE_BITS'(l)) begin
        slot_live = dump_mask_q[l];
        slot_u = dump_u[l];
        slot_v = dump_v[l];
        slot_re = dump_re[l];
        slot_im = dump_im[l];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      dumping_q <= 1'b0;
      final_pending_q <= 1'b0;
    end else begin
      if (dump_start) begin
        dumping_q <= 1'b1;
      end else if (dumping_q & (slot_q == SLOT_BITS'(2 * LANES - 1))) begin
        dumping_q <= 1'b0;
      end
      if (dump_start & lane_final) begin
        final_pending_q <= 1'b1;
      end else if (pipeline_empty) begin
        final_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (dump_start) begin
      slot_q <= '0;
      dump_mask_q <= dump_valid;
      dump_bank_q <= lane_bank;
    end else if (dumping_q) begin
      slot_q <= slot_q + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (dump_start & lane_final) begin
      final_bank_q <= lane_bank;
    end
  end

  // round half to even
  always_ff @(posedge gclk) begin
    if (rst) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= slot_active;
    end
  end

  always_ff @(posedge gclk) begin
    if (slot_active) begin
      round_re_q <= slot_re;
      round_im_q <= slot_im;
      round_shift_q <= bank_desc[dump_bank_q].settings.corr_shift;
      round_u_q <= slot_u;
      round_v_q <= slot_v;
      round_conj_q <= slot_conj;
      round_bank_q <= dump_bank_q;
    end
  end

  assign shifted_re = round_re_q >>> round_shift_q;
  assign shifted_im = round_im_q >>> round_shift_q;
  assign re_up = round_up(round_re_q, round_shift_q);
  assign im_up = round_up(round_im_q, round_shift_q);

  always_ff @(posedge gclk) begin
    if (rst) begin
      shifted_valid_q <= 1'b0;
    end else begin
      shifted_valid_q <= round_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (round_valid_q) begin
      shifted_re_q <= shifted_re;
      shifted_im_q <= shifted_im;
      shifted_re_up_q <= re_up;
      shifted_im_up_q <= im_up;
      shifted_u_q <= round_u_q;
      shifted_v_q <= round_v_q;
      shifted_conj_q <= round_conj_q;
      shifted_bank_q <= round_bank_q;
    end
  end

  // add the rounding bit
  always_ff @(posedge gclk) begin
    if (rst) begin
      clamp_valid_q <= 1'b0;
    end else begin
      clamp_valid_q <= shifted_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (shifted_valid_q) begin
      clamp_re_q <= 42'(shifted_re_q) + 42'(shifted_re_up_q);
      clamp_im_q <= 42'(shifted_im_q) + 42'(shifted_im_up_q);
      clamp_u_q <= shifted_u_q;
      clamp_v_q <= shifted_v_q;
      clamp_conj_q <= shifted_conj_q;
      clamp_bank_q <= shifted_bank_q;
    end
  end

  // saturate and conjugate
  assign corr_re = saturate(clamp_re_q);
  assign corr_im = saturate(clamp_im_q);
  assign corr_im_out = clamp_conj_q ? negate(corr_im) : corr_im;

  always_ff @(posedge gclk) begin
    if (rst) begin
      corr_wr_q <= '0;
    end else begin
      corr_wr_q <= {clamp_valid_q & clamp_bank_q, clamp_valid_q & ~clamp_bank_q};
    end
  end

  always_ff @(posedge gclk) begin
    if (clamp_valid_q) begin
      corr_wr_addr_q <= clamp_conj_q ? {clamp_v_q, clamp_u_q} : {clamp_u_q, clamp_v_q};
      corr_wr_data_q <= {16'd0, corr_im_out, corr_re};
    end
  end

  // power words
  for (genvar l = 0; l < LANES; l++) begin : g_power
    logic [31:0] rounded;

    assign rounded = round_power(power_value[l]);

    always_ff @(posedge gclk) begin
      if (rst) begin
        power_pend_q[l] <= 1'b0;
      end else if (power_valid[l] & power_beam[l][0]) begin
        power_pend_q[l] <= 1'b1;
      end else if (power_grant[l]) begin
        power_pend_q[l] <= 1'b0;
      end
    end

    always_ff @(posedge gclk) begin
      if (power_valid[l] & ~power_beam[l][0]) begin
        power_even_q[l] <= rounded;
      end
    end

    always_ff @(posedge gclk) begin
      if (power_valid[l] & power_beam[l][0]) begin
        power_word_q[l] <= {rounded, power_even_q[l]};
        power_addr_q[l] <= {power_user[l], power_beam[l][4:1]};
        power_bank_q[l] <= lane_bank;
      end
    end
  end

  always_comb begin
    power_grant = '0;
    power_drain_word = '0;
    power_drain_addr = '0;
    power_drain_bank = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (power_pend_q[l]) begin
        power_grant = '0;
        power_grant[l] = 1'b1;
        power_drain_word = power_word_q[l];
        power_drain_addr = power_addr_q[l];
        power_drain_bank = power_bank_q[l];
      end
    end
  end

  assign power_drain = power_pend_q != '0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      power_wr_q <= '0;
    end else begin
      power_wr_q <= {power_drain & power_drain_bank, power_drain & ~power_drain_bank};
    end
  end

  always_ff @(posedge gclk) begin
    if (power_drain) begin
      power_wr_addr_q <= power_drain_addr;
      power_wr_data_q <= power_drain_word;
    end
  end

  // memories and the selection read port
  always_ff @(posedge gclk) begin
    if (sel_corr_ce) begin
      corr_rd_bank_q <= sel_rd_bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (sel_pow_ce) begin
      power_rd_bank_q <= sel_rd_bank;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_memory
    bse_sram_256x64 u_corr (
      .clk   (gclk),
      .ce    (corr_wr_q[j] | (sel_corr_ce & (sel_rd_bank == 1'(j)))),
      .we    (corr_wr_q[j]),
      .addr  (corr_wr_q[j] ? corr_wr_addr_q : sel_corr_addr),
      .wdata (corr_wr_data_q),
      .rdata (corr_rdata[j])
    );

    bse_sram_256x64 u_power (
      .clk   (gclk),
      .ce    (power_wr_q[j] | (sel_pow_ce & (sel_rd_bank == 1'(j)))),
      .we    (power_wr_q[j]),
      .addr  (power_wr_q[j] ? power_wr_addr_q : sel_pow_addr),
      .wdata (power_wr_data_q),
      .rdata (power_rdata[j])
    );
  end

  assign sel_corr_rdata = corr_rd_bank_q ? corr_rdata[1] : corr_rdata[0];
  assign sel_pow_rdata = power_rd_bank_q ? power_rdata[1] : power_rdata[0];

  function automatic logic signed [23:0] saturate(logic signed [41:0] value);
    if (value > 42'sd8388607) begin
      return 24'sh7fffff;
    end else if (value < -42'sd8388608) begin
      return 24'sh800000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic round_up(logic signed [40:0] value, logic [4:0] shift);
    logic guard;
    logic sticky;
    logic odd;
    guard = 1'b0;
    sticky = 1'b0;
    odd = 1'b0;
    for (int i = 0; i < 18; i++) begin
      guard = guard | (value[i] & (6'(i) + 6'd1 == 6'(shift)));
      sticky = sticky | (value[i] & (6'(i) + 6'd1 < 6'(shift)));
      odd = odd | (value[i] & (6'(i) == 6'(shift)));
    end
    return guard & (sticky | odd);
  endfunction

  function automatic logic signed [23:0] negate(logic signed [23:0] value);
    if (value == 24'sh800000) begin
      return 24'sh7fffff;
    end else begin
      return -value;
    end
  endfunction

  function automatic logic [31:0] round_power(logic [34:0] value);
    logic up;
    up = value[2] & ((value[1:0] != 2'd0) | value[3]);
    return value[34:3] + 32'(up);
  endfunction

endmodule
