module bse_sinr (
  input  logic              clk,
  input  logic              rst,
  input  logic              read_signal,
  input  logic              read_power,
  input  logic              read_row,
  input  logic [3:0]        read_user,
  input  logic [3:0]        read_word,
  input  logic              read_last,
  input  logic [63:0]       corr_rdata,
  input  logic [63:0]       pow_rdata,
  input  logic [4:0]        corr_shift,
  input  logic [31:0][23:0] noise_floor,
  output logic              metric_valid,
  output logic              metric_last,
  output logic [3:0]        metric_user,
  output logic [21:0]       metric_value
);

  // read in flight
  logic       issued_signal;
  logic       issued_power;
  logic       issued_row;
  logic [3:0] issued_user;
  logic [3:0] issued_word;
  logic       issued_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_signal <= 1'b0;
      issued_power <= 1'b0;
      issued_row <= 1'b0;
    end else begin
      issued_signal <= read_signal;
      issued_power <= read_power;
      issued_row <= read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (read_signal || read_power || read_row) begin
      issued_user <= read_user;
      issued_word <= read_word;
      issued_last <= read_last;
    end
  end

  // capture read data
  logic        capture_signal;
  logic        capture_power;
  logic        capture_row;
  logic [3:0]  capture_user;
  logic [3:0]  capture_word;
  logic        capture_last;
  logic [63:0] capture_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_signal <= 1'b0;
      capture_power <= 1'b0;
      capture_row <= 1'b0;
    end else begin
      capture_signal <= issued_signal;
      capture_power <= issued_power;
      capture_row <= issued_row;
    end
  end

  always_ff @(posedge clk) begin
    if (issued_signal || issued_power || issued_row) begin
      capture_user <= issued_user;
      capture_word <= issued_word;
      capture_last <= issued_last;
      capture_data <= issued_power ? pow_rdata : corr_rdata;
    end
  end

  // multiplier operands
  logic [23:0] real_part;
  logic [23:0] imag_part;
  logic [23:0] real_magnitude;
  logic [23:0] imag_magnitude;
  logic [23:0] even_floor;
  logic [23:0] odd_floor;

  assign real_part = capture_data[23:0];
  assign imag_part = capture_data[47:24];
  assign real_magnitude = real_part[23] ? 24'(-real_part) : real_part;
  assign imag_magnitude = imag_part[23] ? 24'(-imag_part) : imag_part;
  assign even_floor = noise_floor[{capture_word, 1'b0}];
  assign odd_floor = noise_floor[{capture_word, 1'b1}];

  logic        operand_signal;
  logic        operand_power;
  logic        operand_row;
  logic [3:0]  operand_user;
  logic [3:0]  operand_word;
  logic        operand_last;
  logic [31:0] multiplicand_even;
  logic [23:0] multiplier_even;
  logic [31:0] multiplicand_odd;
  logic [23:0] multiplier_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_signal <= 1'b0;
      operand_power <= 1'b0;
      operand_row <= 1'b0;
    end else begin
      operand_signal <= capture_signal;
      operand_power <= capture_power;
      operand_row <= capture_row;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_signal || capture_power || capture_row) begin
      operand_user <= capture_user;
      operand_word <= capture_word;
      operand_last <= capture_last;
    end
  end

  // power words weight two beams, a correlation word gives its own square
  always_ff @(posedge clk) begin
    if (capture_power) begin
      multiplicand_even <= capture_data[31:0];
      multiplier_even <= even_floor;
      multiplicand_odd <= capture_data[63:32];
      multiplier_odd <= odd_floor;
    end else if (capture_signal || capture_row) begin
      multiplicand_even <= {8'd0, real_magnitude};
      multiplier_even <= real_magnitude;
      multiplicand_odd <= capture_row ? {8'd0, imag_magnitude} : 32'd0;
      multiplier_odd <= capture_row ? imag_magnitude : 24'd0;
    end
  end

  // partial products, twelve multiplier bits each
  logic        partial_signal;
  logic        partial_power;
  logic        partial_row;
  logic [3:0]  partial_user;
  logic [3:0]  partial_word;
  logic        partial_last;
  logic [43:0] even_low;
  logic [43:0] even_high;
  logic [43:0] odd_low;
  logic [43:0] odd_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_signal <= 1'b0;
      partial_power <= 1'b0;
      partial_row <= 1'b0;
    end else begin
      partial_signal <= operand_signal;
      partial_power <= operand_power;
      partial_row <= operand_row;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_signal || operand_power || operand_row) begin
      partial_user <= operand_user;
      partial_word <= operand_word;
      partial_last <= operand_last;
      even_low <= 44'(multiplicand_even) * 44'(multiplier_even[11:0]);
      even_high <= 44'(multiplicand_even) * 44'(multiplier_even[23:12]);
      odd_low <= 44'(multiplicand_odd) * 44'(multiplier_odd[11:0]);
      odd_high <= 44'(multiplicand_odd) * 44'(multiplier_odd[23:12]);
    end
  end

  // product sum
  logic        product_signal;
  logic        product_power;
  logic        product_row;
  logic [3:0]  product_user;
  logic [3:0]  product_word;
  logic        product_last;
  logic [56:0] product_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_signal <= 1'b0;
      product_power <= 1'b0;
      product_row <= 1'b0;
    end else begin
      product_signal <= partial_signal;
      product_power <= partial_power;
      product_row <= partial_row;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_signal || partial_power || partial_row) begin
      product_user <= partial_user;
      product_word <= partial_word;
      product_last <= partial_last;
      product_sum <= 57'(even_low) + {1'b0, even_high, 12'd0} + 57'(odd_low) + {1'b0, odd_high, 12'd0};
    end
  end

  // denominators and signal squares per candidate
  logic [15:0][63:0] denominator_store;
  logic [15:0][5:0]  signal_exponent_store;
  logic [15:0][16:0] signal_mantissa_store;
  logic [63:0]       selected_denominator;

  always_ff @(posedge clk) begin
    if (partial_row) begin
      selected_denominator <= denominator_store[partial_user];
    end
  end

  // signal square normalize, over three cycles off the pick loop
  logic [5:0]  square_exponent;
  logic        square_valid;
  logic [3:0]  square_user;
  logic [46:0] square;
  logic [5:0]  square_leading;
  logic [5:0]  square_log;
  logic [16:0] square_mantissa;

  always_comb begin
    square_exponent = 6'd0;
    for (int position = 0; position < 47; position++) begin
      if (product_sum[position]) begin
        square_exponent = 6'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= product_signal;
    end
  end

  always_ff @(posedge clk) begin
    if (product_signal) begin
      square_user <= product_user;
      square <= product_sum[46:0];
      square_leading <= 6'(6'd46 - square_exponent);
      square_log <= square_exponent;
    end
  end

  assign square_mantissa = 17'((square << square_leading) >> 30);

  logic        aligned_valid;
  logic [3:0]  aligned_user;
  logic [5:0]  aligned_log;
  logic [16:0] aligned_mantissa;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      aligned_user <= square_user;
      aligned_log <= square_log;
      aligned_mantissa <= square_mantissa;
    end
  end

  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      signal_exponent_store[aligned_user] <= aligned_log;
      signal_mantissa_store[aligned_user] <= aligned_mantissa;
    end
  end

  // noise sum
  logic [60:0] noise_sum;
  logic [5:0]  noise_shift;
  logic        noise_done;
  logic [3:0]  noise_user;
  logic        noise_last;

  always_ff @(posedge clk) begin
    if (read_power) begin
      noise_shift <= {corr_shift, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (product_power) begin
      if (product_word == 4'd0) begin
        noise_sum <= 61'(product_sum);
      end else begin
        noise_sum <= noise_sum + 61'(product_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noise_done <= 1'b0;
    end else begin
      noise_done <= product_power && product_word == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (product_power && product_word == 4'd15) begin
      noise_user <= product_user;
      noise_last <= product_last;
    end
  end

  // noise scaled by 2^(11 - 2 corr_shift), eight fraction bits
  logic [71:0] noise_shifted;
  logic [63:0] noise_scaled;

  assign noise_shifted = {noise_sum, 11'd0} >> noise_shift;
  assign noise_scaled = (noise_shifted[71:64] != 8'd0) ? {64{1'b1}} : noise_shifted[63:0];

  // leakage add
  logic [64:0] leakage_sum;
  logic [63:0] leakage_saturated;

  assign leakage_sum = {1'b0, selected_denominator} + {product_sum, 8'd0};
  assign leakage_saturated = leakage_sum[64] ? {64{1'b1}} : leakage_sum[63:0];

  logic        scaled_valid;
  logic [3:0]  scaled_user;
  logic        scaled_last;
  logic [63:0] scaled_noise;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= noise_done;
    end
  end

  always_ff @(posedge clk) begin
    if (noise_done) begin
      scaled_user <= noise_user;
      scaled_last <= noise_last;
      scaled_noise <= noise_scaled;
    end
  end

  logic        denominator_valid;
  logic [3:0]  denominator_user;
  logic        denominator_last;
  logic [63:0] denominator;

  always_ff @(posedge clk) begin
    if (rst) begin
      denominator_valid <= 1'b0;
    end else begin
      denominator_valid <= product_row || scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_row) begin
      denominator_user <= product_user;
      denominator_last <= product_last;
      denominator <= leakage_saturated;
      denominator_store[product_user] <= leakage_saturated;
    end else if (scaled_valid) begin
      denominator_user <= scaled_user;
      denominator_last <= scaled_last;
      denominator <= scaled_noise;
      denominator_store[scaled_user] <= scaled_noise;
    end
  end

  // reciprocal
  logic        reciprocal_valid;
  logic        reciprocal_zero;
  logic [5:0]  reciprocal_exponent;
  logic [16:0] reciprocal;

  bse_reciprocal u_reciprocal (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (denominator_valid),
    .denominator    (denominator),
    .out_valid      (reciprocal_valid),
    .out_zero       (reciprocal_zero),
    .out_exponent   (reciprocal_exponent),
    .out_reciprocal (reciprocal)
  );

  // candidate beside the reciprocal
  logic [1:0]      delayed_valid;
  logic [2:0][3:0] delayed_user;
  logic [2:0]      delayed_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_valid <= 2'd0;
    end else begin
      delayed_valid <= {delayed_valid[0], denominator_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (denominator_valid) begin
      delayed_user[0] <= denominator_user;
      delayed_last[0] <= denominator_last;
    end
  end

  for (genvar stage = 1; stage < 3; stage++) begin : g_delay
    always_ff @(posedge clk) begin
      if (delayed_valid[stage - 1]) begin
        delayed_user[stage] <= delayed_user[stage - 1];
        delayed_last[stage] <= delayed_last[stage - 1];
      end
    end
  end

  logic [5:0]  selected_exponent;
  logic [16:0] selected_mantissa;

  always_ff @(posedge clk) begin
    if (delayed_valid[1]) begin
      selected_exponent <= signal_exponent_store[delayed_user[1]];
      selected_mantissa <= signal_mantissa_store[delayed_user[1]];
    end
  end

  // metric product, summed in the second stage
  logic              quotient_valid;
  logic [3:0]        quotient_user;
  logic              quotient_last;
  logic              quotient_signal_zero;
  logic              quotient_denominator_zero;
  logic [25:0]       quotient_low;
  logic [24:0]       quotient_high;
  logic signed [7:0] quotient_exponent;

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= reciprocal_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reciprocal_valid) begin
      quotient_user <= delayed_user[2];
      quotient_last <= delayed_last[2];
      quotient_signal_zero <= !selected_mantissa[16];
      quotient_denominator_zero <= reciprocal_zero;
      quotient_low <= 26'(selected_mantissa) * 26'(reciprocal[8:0]);
      quotient_high <= 25'(selected_mantissa) * 25'(reciprocal[16:9]);
      quotient_exponent <= $signed({2'b00, selected_exponent}) - $signed({2'b00, reciprocal_exponent}) + 8'sd39;
    end
  end

  // metric format
  logic [16:0]       quotient_product;
  logic              carry;
  logic [15:0]       mantissa;
  logic signed [7:0] exponent;
  logic [21:0]       metric_next;

  assign quotient_product = 17'((34'(quotient_low) + {quotient_high, 9'd0}) >> 17);
  assign carry = quotient_product[16];
  assign mantissa = carry ? quotient_product[16:1] : quotient_product[15:0];
  assign exponent = quotient_exponent + $signed({7'd0, carry});

  always_comb begin
    if (quotient_signal_zero) begin
      metric_next = 22'd0;
    end else if (quotient_denominator_zero || exponent > 8'sd63) begin
      metric_next = {6'd63, 16'hffff};
    end else if (exponent < 8'sd0) begin
      metric_next = 22'd0;
    end else begin
      metric_next = {exponent[5:0], mantissa};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= quotient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quotient_valid) begin
      metric_user <= quotient_user;
      metric_last <= quotient_last;
      metric_value <= metric_next;
    end
  end

endmodule
