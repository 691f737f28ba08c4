module bse_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         bc_valid_next,
  input  logic         bc_valid,
  input  logic [511:0] bc_data,
  input  logic         bc_first,
  input  logic         bc_last,
  input  logic         bc_prb_last,
  input  logic         lane_load,
  input  logic [3:0]   lane_u,
  input  logic [3:0]   lane_v,
  input  logic         lane_live,
  output logic         dump_valid,
  output logic [3:0]   dump_u,
  output logic [3:0]   dump_v,
  output logic [40:0]  dump_re,
  output logic [40:0]  dump_im,
  output logic         power_valid,
  output logic [3:0]   power_user,
  output logic [4:0]   power_beam,
  output logic [34:0]  power_value
);

  logic gclk;
  logic gate_en_q;
  logic live_next;

  logic [3:0] user_u_q;
  logic [3:0] user_v_q;
  logic       live_q;

  logic        load0;
  logic [15:0] op_a_i;
  logic [15:0] op_a_q;
  logic [15:0] op_b_i;
  logic [15:0] op_b_q;
  logic        valid0;
  logic        first0;
  logic        last0;
  logic        prb_last0;
  logic [3:0]  id_u0;
  logic [3:0]  id_v0;

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [8:0]  b_i_low;
  logic signed [7:0]  b_i_high;
  logic signed [8:0]  b_q_low;
  logic signed [7:0]  b_q_high;
  logic signed [23:0] part_ii_low;
  logic signed [23:0] part_ii_high;
  logic signed [23:0] part_qq_low;
  logic signed [23:0] part_qq_high;
  logic signed [23:0] part_qi_low;
  logic signed [23:0] part_qi_high;
  logic signed [23:0] part_iq_low;
  logic signed [23:0] part_iq_high;
  logic signed [23:0] part_ii_low_q;
  logic signed [23:0] part_ii_high_q;
  logic signed [23:0] part_qq_low_q;
  logic signed [23:0] part_qq_high_q;
  logic signed [23:0] part_qi_low_q;
  logic signed [23:0] part_qi_high_q;
  logic signed [23:0] part_iq_low_q;
  logic signed [23:0] part_iq_high_q;
  logic               valid1;
  logic               first1;
  logic               last1;
  logic               prb_last1;
  logic [3:0]         id_u1;
  logic [3:0]         id_v1;

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] sum_re_q;
  logic signed [32:0] sum_im_q;
  logic               valid2;
  logic               first2;
  logic               last2;
  logic               prb_last2;
  logic [3:0]         id_u2;
  logic [3:0]         id_v2;

  logic signed [40:0] acc_re_q;
  logic signed [40:0] acc_im_q;
  logic signed [40:0] acc_re_sum;
  logic signed [40:0] acc_im_sum;
  logic signed [40:0] acc_re_next;
  logic signed [40:0] acc_im_next;

  logic        diagonal2;
  logic        power_fresh_q;
  logic [34:0] power_acc_q;
  logic [34:0] power_sum;
  logic [34:0] power_next;
  logic [4:0]  beam_q;
  logic [4:0]  beam_now;

  // unit clock gate
  assign live_next = lane_load ? lane_live : live_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_en_q <= 1'b0;
    end else begin
      gate_en_q <= (bc_valid_next & live_next) | (bc_valid & live_q) | valid0 | valid1 | valid2;
    end
  end

  bse_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q | lane_load | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // pair assignment
  always_ff @(posedge gclk) begin
    if (rst) begin
      live_q <= 1'b0;
    end else if (lane_load) begin
      live_q <= lane_live;
    end
  end

  always_ff @(posedge gclk) begin
    if (lane_load) begin
      user_u_q <= lane_u;
      user_v_q <= lane_v;
    end
  end

  // operand select
  assign load0 = bc_valid & live_q;
  assign op_a_i = bc_data[32 * user_u_q +: 16];
  assign op_a_q = bc_data[32 * user_u_q + 16 +: 16];
  assign op_b_i = bc_data[32 * user_v_q +: 16];
  assign op_b_q = bc_data[32 * user_v_q + 16 +: 16];

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= load0;
    end
  end

  always_ff @(posedge gclk) begin
    if (load0) begin
      a_i <= op_a_i;
      a_q <= op_a_q;
      b_i <= op_b_i;
      b_q <= op_b_q;
      first0 <= bc_first;
      last0 <= bc_last;
      prb_last0 <= bc_prb_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (load0 & bc_first) begin
      id_u0 <= user_u_q;
      id_v0 <= user_v_q;
    end
  end

  // partial products, the b operand split at bit 8
  assign b_i_low = {1'b0, b_i[7:0]};
  assign b_i_high = b_i[15:8];
  assign b_q_low = {1'b0, b_q[7:0]};
  assign b_q_high = b_q[15:8];
  assign part_ii_low = a_i * b_i_low;
  assign part_ii_high = a_i * b_i_high;
  assign part_qq_low = a_q * b_q_low;
  assign part_qq_high = a_q * b_q_high;
  assign part_qi_low = a_q * b_i_low;
  assign part_qi_high = a_q * b_i_high;
  assign part_iq_low = a_i * b_q_low;
  assign part_iq_high = a_i * b_q_high;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid0) begin
      part_ii_low_q <= part_ii_low;
      part_ii_high_q <= part_ii_high;
      part_qq_low_q <= part_qq_low;
      part_qq_high_q <= part_qq_high;
      part_qi_low_q <= part_qi_low;
      part_qi_high_q <= part_qi_high;
      part_iq_low_q <= part_iq_low;
      part_iq_high_q <= part_iq_high;
      first1 <= first0;
      last1 <= last0;
      prb_last1 <= prb_last0;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid0 & first0) begin
      id_u1 <= id_u0;
      id_v1 <= id_v0;
    end
  end

  // real and imaginary sums
  assign sum_re = (33'(part_ii_high_q) <<< 8) + 33'(part_ii_low_q)
                  + (33'(part_qq_high_q) <<< 8) + 33'(part_qq_low_q);
  assign sum_im = (33'(part_qi_high_q) <<< 8) + 33'(part_qi_low_q)
                  - (33'(part_iq_high_q) <<< 8) - 33'(part_iq_low_q);

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid1) begin
      sum_re_q <= sum_re;
      sum_im_q <= sum_im;
      first2 <= first1;
      last2 <= last1;
      prb_last2 <= prb_last1;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid1 & first1) begin
      id_u2 <= id_u1;
      id_v2 <= id_v1;
    end
  end

  // accumulate, with the first sample of a pass selected after the adder
  assign acc_re_sum = acc_re_q + 41'(sum_re_q);
  assign acc_im_sum = acc_im_q + 41'(sum_im_q);
  assign acc_re_next = first2 ? 41'(sum_re_q) : acc_re_sum;
  assign acc_im_next = first2 ? 41'(sum_im_q) : acc_im_sum;

  always_ff @(posedge gclk) begin
    if (valid2) begin
      acc_re_q <= acc_re_next;
      acc_im_q <= acc_im_next;
    end
  end

  // pass dump
  always_ff @(posedge gclk) begin
    if (rst) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= valid2 & last2;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid2 & last2) begin
      dump_re <= acc_re_next;
      dump_im <= acc_im_next;
      dump_u <= id_u2;
      dump_v <= id_v2;
    end
  end

  // per-beam power on the diagonal
  assign diagonal2 = id_u2 == id_v2;
  assign power_sum = power_acc_q + 35'(sum_re_q[31:0]);
  assign power_next = (first2 | power_fresh_q) ? 35'(sum_re_q[31:0]) : power_sum;
  assign beam_now = first2 ? '0 : beam_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      power_fresh_q <= 1'b1;
    end else if (valid2 & diagonal2) begin
      power_fresh_q <= prb_last2;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid2 & diagonal2) begin
      power_acc_q <= power_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid2 & diagonal2 & (first2 | prb_last2)) begin
      beam_q <= prb_last2 ? beam_now + 5'd1 : '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= valid2 & diagonal2 & prb_last2;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid2 & diagonal2 & prb_last2) begin
      power_value <= power_next;
      power_beam <= beam_now;
      power_user <= id_u2;
    end
  end

endmodule
