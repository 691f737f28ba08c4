module bse_fetch
  import bse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,

  input  logic                   est_wr_valid,
  input  logic                   est_wr_bank,
  input  logic [1:0]             est_wr_group,
  input  logic [7:0]             est_wr_addr,
  input  logic [127:0]           est_wr_data,

  input  logic [1:0]             est_bank_full,
  input  logic [1:0]             est_bank_error,
  input  logic [1:0][2:0]        est_bank_cause,
  input  logic [1:0][4:0]        est_bank_count,
  input  logic [1:0][7:0]        est_bank_id,
  output logic [1:0]             est_bank_release,

  input  logic [1:0]             corr_bank_busy,
  output logic                   acc_start,
  output logic                   acc_bank,
  output logic                   acc_error,
  output logic [2:0]             acc_cause,
  output logic [4:0]             acc_count,
  output logic [7:0]             acc_id,

  output logic                   bc_valid_next,
  output logic                   bc_valid,
  output logic [511:0]           bc_data,
  output logic                   bc_first,
  output logic                   bc_last,
  output logic                   bc_prb_last,
  output logic                   bc_final,
  output logic                   bc_bank,

  output logic                   lane_load,
  output logic [LANES-1:0][3:0]  lane_u,
  output logic [LANES-1:0][3:0]  lane_v,
  output logic [LANES-1:0]       lane_live,

  output logic                   fetch_busy
);

  localparam int LANE_INDEX_BITS = $clog2(LANES + 1);
  // the tail outlasts the lane latency, so the store sees every dump of a
  // subband before the next one starts
  localparam logic [3:0] TAIL_CYCLES = 4'd10;
  localparam logic [7:0] LAST_SAMPLE = 8'(NUM_BEAMS * NUM_PRBS - 1);

  logic gclk;
  logic gate_en_q;
  logic gate_en_d;

  logic       running_q;
  logic       take_bank_q;
  logic       corr_bank_q;
  logic       run_est_bank_q;
  logic       run_corr_bank_q;
  logic [3:0] last_user_q;
  logic [3:0] tail_q;
  logic       wake;
  logic       accept;

  logic [7:0] addr_q;
  logic       pass_final_q;
  logic       pass_start;
  logic       issue;
  logic       issue_end;

  logic [3:0]                 cursor_u_q;
  logic [3:0]                 cursor_v_q;
  logic                       cursor_done_q;
  logic                       cursor_done_next;
  logic [LANE_INDEX_BITS-1:0] step_q;
  logic                       step;
  logic                       staged_full_q;
  logic                       staged_final_q;
  logic                       fill_stop_q;
  logic [LANES-1:0][3:0]      staged_u_q;
  logic [LANES-1:0][3:0]      staged_v_q;
  logic [LANES-1:0]           staged_live_q;

  logic       addr_valid_q;
  logic       addr_first_q;
  logic       addr_last_q;
  logic       addr_prb_last_q;
  logic       addr_final_q;
  logic       addr_est_bank_q;
  logic       addr_corr_bank_q;
  logic       read_valid_q;
  logic       read_first_q;
  logic       read_last_q;
  logic       read_prb_last_q;
  logic       read_final_q;
  logic       read_est_bank_q;
  logic       read_corr_bank_q;

  logic [7:0]        macro_ce_q;
  logic [7:0]        macro_we_q;
  logic [7:0][7:0]   macro_addr_q;
  logic [3:0][127:0] channel_wdata_q;
  logic [7:0][127:0] macro_rdata;

  // unit clock gate
  assign wake = ~running_q & (tail_q == '0) & est_bank_full[take_bank_q] & ~corr_bank_busy[corr_bank_q];
  assign gate_en_d = running_q | wake | addr_valid_q | read_valid_q | (tail_q != '0) | est_wr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_en_q <= 1'b0;
    end else begin
      gate_en_q <= gate_en_d;
    end
  end

  assign fetch_busy = gate_en_q;

  bse_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q | est_wr_valid | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // subband acceptance
  assign accept = wake;

  always_ff @(posedge gclk) begin
    if (rst) begin
      take_bank_q <= 1'b0;
      corr_bank_q <= 1'b0;
      tail_q <= '0;
      acc_start <= 1'b0;
      est_bank_release <= '0;
    end else begin
      acc_start <= accept;
      est_bank_release <= '0;
      if (tail_q != '0) begin
        tail_q <= tail_q - 4'd1;
      end
      if (accept) begin
        take_bank_q <= ~take_bank_q;
        corr_bank_q <= ~corr_bank_q;
        if (est_bank_error[take_bank_q]) begin
          est_bank_release[take_bank_q] <= 1'b1;
          tail_q <= TAIL_CYCLES;
        end
      end
      if (issue_end) begin
        est_bank_release[run_est_bank_q] <= 1'b1;
        tail_q <= TAIL_CYCLES;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      acc_bank <= corr_bank_q;
      acc_error <= est_bank_error[take_bank_q];
      acc_cause <= est_bank_cause[take_bank_q];
      acc_count <= est_bank_count[take_bank_q];
      acc_id <= est_bank_id[take_bank_q];
    end
  end

  // pass sequencer
  assign pass_start = running_q & (addr_q == '0) & staged_full_q;
  assign issue = running_q & ((addr_q != '0) | staged_full_q);
  assign issue_end = issue & (addr_q == LAST_SAMPLE) & pass_final_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      running_q <= 1'b0;
    end else if (accept & ~est_bank_error[take_bank_q]) begin
      running_q <= 1'b1;
    end else if (issue_end) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      run_est_bank_q <= take_bank_q;
      run_corr_bank_q <= corr_bank_q;
      last_user_q <= 4'(est_bank_count[take_bank_q] - 5'd1);
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      addr_q <= '0;
    end else if (issue) begin
      addr_q <= addr_q + 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_start) begin
      pass_final_q <= staged_final_q;
    end
  end

  // pair stepper, one lane a cycle
  assign step = running_q & ~staged_full_q & ~fill_stop_q;
  assign cursor_done_next = cursor_done_q | ((cursor_u_q == last_user_q) & (cursor_v_q == last_user_q));

  always_ff @(posedge gclk) begin
    if (accept) begin
      cursor_u_q <= '0;
      cursor_v_q <= '0;
      cursor_done_q <= 1'b0;
    end else if (step & ~cursor_done_q) begin
      if (cursor_v_q != last_user_q) begin
        cursor_v_q <= cursor_v_q + 4'd1;
      end else if (cursor_u_q != last_user_q) begin
        cursor_u_q <= cursor_u_q + 4'd1;
        cursor_v_q <= cursor_u_q + 4'd1;
      end else begin
        cursor_done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      step_q <= '0;
      staged_full_q <= 1'b0;
      staged_final_q <= 1'b0;
      fill_stop_q <= 1'b0;
    end else if (accept) begin
      step_q <= '0;
      staged_full_q <= 1'b0;
      staged_final_q <= 1'b0;
      fill_stop_q <= 1'b0;
    end else if (pass_start) begin
      staged_full_q <= 1'b0;
    end else if (step) begin
      if (step_q == LANE_INDEX_BITS'(LANES - 1)) begin
        step_q <= '0;
        staged_full_q <= 1'b1;
        staged_final_q <= cursor_done_next;
        fill_stop_q <= cursor_done_next;
      end else begin
        step_q <= step_q + 1'b1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_staging
    always_ff @(posedge gclk) begin
      if (step & (step_q == LANE_INDEX_BITS'(l))) begin
        staged_u_q[l] <= cursor_u_q;
        staged_v_q[l] <= cursor_v_q;
        staged_live_q[l] <= ~cursor_done_q;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_start) begin
      lane_u <= staged_u_q;
      lane_v <= staged_v_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_live <= '0;
    end else if (pass_start) begin
      lane_live <= staged_live_q;
    end
  end

  // sample control pipeline
  always_ff @(posedge gclk) begin
    if (rst) begin
      addr_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      bc_valid <= 1'b0;
    end else begin
      addr_valid_q <= issue;
      read_valid_q <= addr_valid_q;
      bc_valid <= read_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      addr_first_q <= addr_q == '0;
      addr_last_q <= addr_q == LAST_SAMPLE;
      addr_prb_last_q <= addr_q[2:0] == 3'(NUM_PRBS - 1);
      addr_final_q <= pass_start ? staged_final_q : pass_final_q;
      addr_est_bank_q <= run_est_bank_q;
      addr_corr_bank_q <= run_corr_bank_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (addr_valid_q) begin
      read_first_q <= addr_first_q;
      read_last_q <= addr_last_q;
      read_prb_last_q <= addr_prb_last_q;
      read_final_q <= addr_final_q;
      read_est_bank_q <= addr_est_bank_q;
      read_corr_bank_q <= addr_corr_bank_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid_q) begin
      bc_first <= read_first_q;
      bc_last <= read_last_q;
      bc_prb_last <= read_prb_last_q;
      bc_final <= read_final_q;
      bc_bank <= read_corr_bank_q;
    end
  end

  assign bc_valid_next = read_valid_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_load <= 1'b0;
    end else begin
      lane_load <= addr_valid_q & addr_first_q;
    end
  end

  // channel g holds group g of bank 0 (macro 2g) and of bank 1 (macro 2g+1)
  for (genvar g = 0; g < 4; g++) begin : g_channel
    always_ff @(posedge gclk) begin
      if (est_wr_valid & (est_wr_group == 2'(g))) begin
        channel_wdata_q[g] <= est_wr_data;
      end
    end

    always_ff @(posedge gclk) begin
      if (read_valid_q) begin
        bc_data[128 * g +: 128] <= read_est_bank_q ? macro_rdata[2 * g + 1] : macro_rdata[2 * g];
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_bank
      logic write;
      logic read;

      assign write = est_wr_valid & (est_wr_group == 2'(g)) & (est_wr_bank == 1'(k));
      assign read = issue & (run_est_bank_q == 1'(k));

      always_ff @(posedge gclk) begin
        if (rst) begin
          macro_ce_q[2 * g + k] <= 1'b0;
          macro_we_q[2 * g + k] <= 1'b0;
        end else begin
          macro_ce_q[2 * g + k] <= write | read;
          macro_we_q[2 * g + k] <= write;
        end
      end

      always_ff @(posedge gclk) begin
        if (write | read) begin
          macro_addr_q[2 * g + k] <= write ? est_wr_addr : addr_q;
        end
      end

      bse_sram_256x128 u_sram (
        .clk   (gclk),
        .ce    (macro_ce_q[2 * g + k]),
        .we    (macro_we_q[2 * g + k]),
        .addr  (macro_addr_q[2 * g + k]),
        .wdata (channel_wdata_q[g]),
        .rdata (macro_rdata[2 * g + k])
      );
    end
  end

endmodule
