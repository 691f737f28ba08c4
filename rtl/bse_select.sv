module bse_select
  import bse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,
  input  logic [1:0]           corr_bank_full,
  input  bse_bank_desc_t [1:0] bank_desc,
  output logic [1:0]           corr_bank_release,
  output logic                 sel_rd_bank,
  output logic                 sel_corr_ce,
  output logic [7:0]           sel_corr_addr,
  output logic                 sel_pow_ce,
  output logic [7:0]           sel_pow_addr,
  input  logic [63:0]          sel_corr_rdata,
  input  logic [63:0]          sel_pow_rdata,
  input  logic                 res_room,
  output logic                 res_push,
  output logic [63:0]          res_data,
  output logic                 res_last
);

  typedef enum logic [2:0] {
    IDLE,
    NOISE,
    WAIT,
    DECIDE,
    ROW,
    REPORT,
    FINISH
  } select_state_t;

  // bank and state, on the free-running clock
  select_state_t state;
  logic          bank;
  logic          start;

  // subband settings of the held bank
  bse_bank_desc_t desc;
  logic [4:0]     cand_count;
  logic [3:0]     last_user;

  assign desc = bank_desc[bank];
  assign cand_count = desc.cand_count;
  assign last_user = 4'(cand_count - 5'd1);
  assign start = state == IDLE && corr_bank_full[bank] && res_room;

  // unit clock gate
  logic gate_enable;
  logic gclk;

  assign gate_enable = rst || state != IDLE || start;

  bse_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // read commands
  logic       read_signal;
  logic       read_power;
  logic       read_row;
  logic [3:0] read_user;
  logic [3:0] read_word;
  logic       read_last;
  logic [7:0] read_address;

  assign sel_rd_bank = bank;
  assign sel_corr_ce = read_signal || read_row;
  assign sel_pow_ce = read_power;
  assign sel_corr_addr = read_address;
  assign sel_pow_addr = read_address;

  // metric stream
  logic        metric_valid;
  logic        metric_last;
  logic [3:0]  metric_user;
  logic [21:0] metric_value;

  bse_sinr u_sinr (
    .clk          (gclk),
    .rst          (rst),
    .read_signal  (read_signal),
    .read_power   (read_power),
    .read_row     (read_row),
    .read_user    (read_user),
    .read_word    (read_word),
    .read_last    (read_last),
    .corr_rdata   (sel_corr_rdata),
    .pow_rdata    (sel_pow_rdata),
    .corr_shift   (desc.settings.corr_shift),
    .noise_floor  (desc.settings.noise_floor),
    .metric_valid (metric_valid),
    .metric_last  (metric_last),
    .metric_user  (metric_user),
    .metric_value (metric_value)
  );

  // picks
  logic [15:0]      picked;
  logic [7:0][3:0]  pick_users;
  logic [3:0]       pick_count;
  logic [3:0]       pick_limit;
  logic [3:0]       row_pick;
  logic [3:0]       row_last_user;
  logic [2:0]       report_index;
  logic [15:0][21:0] metric_store;

  // best candidate of the current stream
  logic        best_valid;
  logic [3:0]  best_user;
  logic [21:0] best_value;
  logic        eligible;

  // The running maximum closes a one-cycle loop, so the compare is split into
  // four short slices combined by a small tree instead of one carry chain.
  function automatic logic metric_greater(input logic [21:0] left, input logic [21:0] right);
    logic [3:0] greater;
    logic [3:1] equal;
    greater[3] = left[21:16] > right[21:16];
    equal[3] = left[21:16] == right[21:16];
    greater[2] = left[15:11] > right[15:11];
    equal[2] = left[15:11] == right[15:11];
    greater[1] = left[10:5] > right[10:5];
    equal[1] = left[10:5] == right[10:5];
    greater[0] = left[4:0] > right[4:0];
    return greater[3]
        || (equal[3] && greater[2])
        || (equal[3] && equal[2] && greater[1])
        || (equal[3] && equal[2] && equal[1] && greater[0]);
  endfunction

  logic above_minimum;
  logic above_best;
  logic best_update;

  assign above_minimum = !metric_greater(desc.settings.sinr_min, metric_value);
  assign above_best = metric_greater(metric_value, best_value);
  assign eligible = metric_valid && !picked[metric_user] && above_minimum;
  assign best_update = eligible && (!best_valid || above_best);

  logic       picking;
  logic [3:0] first_user;
  logic [3:0] final_user;
  logic [3:0] next_user;

  assign picking = state == DECIDE && pick_count != pick_limit && best_valid;
  assign first_user = (best_user == 4'd0) ? 4'd1 : 4'd0;
  assign final_user = (best_user == last_user) ? 4'(last_user - 4'd1) : last_user;
  assign next_user = (4'(read_user + 4'd1) == row_pick) ? 4'(read_user + 4'd2) : 4'(read_user + 4'd1);

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bank <= 1'b0;
      corr_bank_release <= 2'b00;
    end else begin
      corr_bank_release <= 2'b00;
      case (state)
        IDLE: begin
          if (start) begin
            state <= desc.error ? FINISH : NOISE;
          end
        end
        NOISE: begin
          if (read_last) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (metric_valid && metric_last) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (picking && cand_count != 5'd1) begin
            state <= ROW;
          end else begin
            state <= REPORT;
          end
        end
        ROW: begin
          if (read_last) begin
            state <= WAIT;
          end
        end
        REPORT: begin
          if (pick_count == 4'd0 || 4'(report_index) == 4'(pick_count - 4'd1)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          bank <= !bank;
          corr_bank_release[bank] <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read sequence
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_signal <= 1'b0;
      read_power <= 1'b0;
      read_row <= 1'b0;
    end else if (start && !desc.error) begin
      read_signal <= 1'b1;
    end else if (read_signal) begin
      read_signal <= 1'b0;
      read_power <= 1'b1;
    end else if (read_power && read_word == 4'd15) begin
      read_power <= 1'b0;
      read_signal <= !read_last;
    end else if (picking && cand_count != 5'd1) begin
      read_row <= 1'b1;
    end else if (read_row && read_last) begin
      read_row <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || start) begin
      read_user <= 4'd0;
      read_word <= 4'd0;
      read_last <= 1'b0;
      read_address <= 8'd0;
    end else if (read_signal) begin
      read_word <= 4'd0;
      read_last <= 1'b0;
      read_address <= {read_user, 4'd0};
    end else if (read_power && read_word != 4'd15) begin
      read_word <= 4'(read_word + 4'd1);
      read_last <= read_user == last_user && read_word == 4'd14;
      read_address <= {read_user, 4'(read_word + 4'd1)};
    end else if (read_power) begin
      read_user <= 4'(read_user + 4'd1);
      read_address <= {4'(read_user + 4'd1), 4'(read_user + 4'd1)};
    end else if (picking) begin
      read_user <= first_user;
      read_last <= first_user == final_user;
      read_address <= {best_user, first_user};
    end else if (read_row && !read_last) begin
      read_user <= next_user;
      read_last <= next_user == row_last_user;
      read_address <= {row_pick, next_user};
    end
  end

  // running maximum, lowest index first on a tie
  always_ff @(posedge gclk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else if (start || state == DECIDE) begin
      best_valid <= 1'b0;
    end else if (best_update) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (best_update) begin
      best_user <= metric_user;
      best_value <= metric_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (metric_valid) begin
      metric_store[metric_user] <= metric_value;
    end
  end

  // pick list
  always_ff @(posedge gclk) begin
    if (start) begin
      picked <= 16'd0;
      pick_count <= 4'd0;
      pick_limit <= (cand_count < 5'(desc.settings.max_picks)) ? 4'(cand_count) : desc.settings.max_picks;
    end else if (picking) begin
      picked[best_user] <= 1'b1;
      pick_users[3'(pick_count)] <= best_user;
      pick_count <= 4'(pick_count + 4'd1);
      row_pick <= best_user;
      row_last_user <= final_user;
    end
  end

  // result beats
  logic [3:0]  report_user;
  logic [21:0] report_metric;
  logic        report_last;

  assign report_user = pick_users[report_index];
  assign report_metric = metric_store[report_user];
  assign report_last = pick_count == 4'd0 || 4'(report_index) == 4'(pick_count - 4'd1);

  always_ff @(posedge gclk) begin
    if (state == DECIDE) begin
      report_index <= 3'd0;
    end else if (state == REPORT) begin
      report_index <= 3'(report_index + 3'd1);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      res_push <= 1'b0;
    end else begin
      res_push <= (start && desc.error) || state == REPORT;
    end
  end

  always_ff @(posedge gclk) begin
    if (start && desc.error) begin
      res_last <= 1'b1;
      res_data <= {11'd0, desc.cause, 2'b10, 3'd0, desc.cand_count, desc.subband_id, 32'd0};
    end else if (state == REPORT && pick_count == 4'd0) begin
      res_last <= 1'b1;
      res_data <= {11'd0, 3'd0, 2'b01, 3'd0, desc.cand_count, desc.subband_id, 32'd0};
    end else if (state == REPORT) begin
      res_last <= report_last;
      res_data <= {11'd0, 3'd0, 2'b00, 3'd0, desc.cand_count, desc.subband_id, 1'b0, report_index, report_user, 2'b00, report_metric};
    end
  end

  // pick interval check
  logic [5:0] pick_interval;

  always_ff @(posedge gclk) begin
    if (rst || start) begin
      pick_interval <= 6'd0;
    end else if (state == DECIDE) begin
      pick_interval <= picking ? 6'd1 : 6'd0;
    end else if (pick_interval != 6'd0) begin
      pick_interval <= 6'(pick_interval + 6'd1);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst && pick_interval != 6'd0) begin
      assert (pick_interval <= 6'd28)
      else $error("pick loop longer than 28 cycles");
    end
  end

endmodule
