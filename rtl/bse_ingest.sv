module bse_ingest
  import bse_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,

  input  logic            est_tvalid,
  output logic            est_tready,
  input  logic [127:0]    est_tdata,
  input  logic            est_tlast,
  input  logic [15:0]     est_tuser,

  input  logic            cfg_staged_valid,

  output logic            est_wr_valid,
  output logic            est_wr_bank,
  output logic [1:0]      est_wr_group,
  output logic [7:0]      est_wr_addr,
  output logic [127:0]    est_wr_data,

  output logic [1:0]      est_bank_full,
  output logic [1:0]      est_bank_error,
  output logic [1:0][2:0] est_bank_cause,
  output logic [1:0][4:0] est_bank_count,
  output logic [1:0][7:0] est_bank_id,
  input  logic [1:0]      est_bank_release,

  output logic [2:0]      err_event,
  output logic            ingest_busy
);

  logic gclk;
  logic gate_en_q;

  logic         ready_q;
  logic         port_load;
  logic         port_valid_q;
  logic         port_valid_next;
  logic [127:0] port_data_q;
  logic         port_last_q;
  logic [15:0]  port_user_q;

  logic         skid_valid_q;
  logic         skid_valid_next;
  logic         skid_load;
  logic [127:0] skid_data_q;
  logic         skid_last_q;
  logic [15:0]  skid_user_q;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [15:0]  head_user;
  logic         take;

  logic         in_frame_q;
  logic         write_bank_q;
  logic [15:0]  frame_user_q;
  logic [1:0]   group_q;
  logic [7:0]   word_q;
  logic         over_q;
  logic [2:0]   cause_q;
  logic [1:0]   bank_full_next;
  logic         in_frame_next;
  logic         write_bank_next;
  logic         blocked_next;

  logic         first;
  logic [4:0]   count;
  logic         range_bad;
  logic [1:0]   group_max;
  logic [1:0]   group_now;
  logic [7:0]   word_now;
  logic         over_now;
  logic         at_end;
  logic         tuser_change;
  logic         beat_count;
  logic [2:0]   cause_next;
  logic         write;

  // port registers and skid buffer
  assign est_tready = ready_q & ~rst;
  assign port_load = est_tvalid & est_tready;

  assign head_valid = skid_valid_q | port_valid_q;
  assign head_data = skid_valid_q ? skid_data_q : port_data_q;
  assign head_last = skid_valid_q ? skid_last_q : port_last_q;
  assign head_user = skid_valid_q ? skid_user_q : port_user_q;
  assign take = head_valid & (in_frame_q | ~est_bank_full[write_bank_q]);

  assign port_valid_next = port_load | (port_valid_q & skid_valid_q & ~take);
  assign skid_valid_next = skid_valid_q ? (~take | port_valid_q) : (port_valid_q & ~take);
  assign skid_load = port_valid_q & (skid_valid_q ? take : ~take);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      ready_q <= cfg_staged_valid & ~skid_valid_next & ~(&bank_full_next);
      port_valid_q <= port_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data_q <= est_tdata;
      port_last_q <= est_tlast;
      port_user_q <= est_tuser;
    end
  end

  // unit clock gate, closed while a new frame waits for a bank
  assign in_frame_next = take ? ~head_last : in_frame_q;
  assign write_bank_next = write_bank_q ^ (take & head_last);
  assign blocked_next = ~in_frame_next & bank_full_next[write_bank_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_en_q <= 1'b0;
    end else begin
      gate_en_q <= ((port_valid_next | skid_valid_next) & ~blocked_next)
                   | (port_valid_next & ~skid_valid_next) | take;
    end
  end

  bse_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (skid_load) begin
      skid_data_q <= port_data_q;
      skid_last_q <= port_last_q;
      skid_user_q <= port_user_q;
    end
  end

  // framing and error rules
  assign first = ~in_frame_q;
  assign count = first ? head_user[4:0] : frame_user_q[4:0];
  assign range_bad = (count == 5'd0) | (count > 5'(NUM_USERS));
  assign group_max = 2'((count - 5'd1) >> 2);
  assign group_now = first ? 2'd0 : group_q;
  assign word_now = first ? 8'd0 : word_q;
  assign over_now = ~first & over_q;
  assign at_end = (word_now == 8'd255) & (group_now == group_max);
  assign tuser_change = ~first & (head_user != frame_user_q);
  assign beat_count = ~range_bad & (over_now | (head_last & ~at_end));
  assign cause_next = (first ? 3'd0 : cause_q) | {range_bad, tuser_change, beat_count};
  assign write = take & ~range_bad & ~over_now & (cause_next == 3'd0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      in_frame_q <= 1'b0;
      write_bank_q <= 1'b0;
    end else if (take) begin
      in_frame_q <= ~head_last;
      if (head_last) begin
        write_bank_q <= ~write_bank_q;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      cause_q <= cause_next;
      if (group_now == group_max) begin
        group_q <= 2'd0;
        word_q <= word_now + 8'd1;
        over_q <= over_now | (word_now == 8'd255);
      end else begin
        group_q <= group_now + 2'd1;
        word_q <= word_now;
        over_q <= over_now;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take & first) begin
      frame_user_q <= head_user;
    end
  end

  // write request
  always_ff @(posedge gclk) begin
    if (rst) begin
      est_wr_valid <= 1'b0;
    end else begin
      est_wr_valid <= write;
    end
  end

  always_ff @(posedge gclk) begin
    if (write) begin
      est_wr_bank <= write_bank_q;
      est_wr_group <= group_now;
      est_wr_addr <= word_now;
      est_wr_data <= head_data;
    end
  end

  // bank state
  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic close;

    assign close = take & head_last & (write_bank_q == 1'(k));
    assign bank_full_next[k] = close | (est_bank_full[k] & ~est_bank_release[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        est_bank_full[k] <= 1'b0;
      end else begin
        est_bank_full[k] <= bank_full_next[k];
      end
    end

    always_ff @(posedge gclk) begin
      if (close) begin
        est_bank_error[k] <= cause_next != 3'd0;
        est_bank_cause[k] <= cause_next;
        est_bank_count[k] <= count;
        est_bank_id[k] <= first ? head_user[12:5] : frame_user_q[12:5];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      err_event <= '0;
    end else begin
      err_event <= (take & head_last) ? cause_next : 3'd0;
    end
  end

  assign ingest_busy = in_frame_q | head_valid | (|est_bank_full);

endmodule
