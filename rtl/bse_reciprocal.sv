module bse_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] denominator,
  output logic        out_valid,
  output logic        out_zero,
  output logic [5:0]  out_exponent,
  output logic [16:0] out_reciprocal
);

  // table entry j holds floor((2^33 - 1) / (2^16 + 512 j))
  function automatic logic [16:0] table_base(input int index);
    logic [63:0] numerator;
    logic [63:0] divisor;
    numerator = (64'd1 << 33) - 64'd1;
    divisor = 64'd65536 + 64'd512 * 64'(index);
    return 17'(numerator / divisor);
  endfunction

  logic [127:0][16:0] base_table;
  logic [127:0][9:0]  slope_table;

  for (genvar j = 0; j < 128; j++) begin : g_table
    assign base_table[j] = table_base(j);
    assign slope_table[j] = 10'(table_base(j) - table_base(j + 1));
  end

  // leading one
  logic [5:0]  leading_exponent;
  logic [15:0] aligned_fraction;

  always_comb begin
    leading_exponent = 6'd0;
    for (int position = 0; position < 64; position++) begin
      if (denominator[position]) begin
        leading_exponent = 6'(position);
      end
    end
  end

  assign aligned_fraction = 16'((denominator << (6'd63 - leading_exponent)) >> 47);

  // normalize
  logic        normal_valid;
  logic        normal_zero;
  logic [5:0]  normal_exponent;
  logic [15:0] normal_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      normal_zero <= denominator == 64'd0;
      normal_exponent <= leading_exponent;
      normal_fraction <= aligned_fraction;
    end
  end

  // table lookup
  logic        lookup_valid;
  logic        lookup_zero;
  logic [5:0]  lookup_exponent;
  logic [16:0] lookup_base;
  logic [9:0]  lookup_slope;
  logic [8:0]  lookup_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= normal_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (normal_valid) begin
      lookup_zero <= normal_zero;
      lookup_exponent <= normal_exponent;
      lookup_base <= base_table[normal_fraction[15:9]];
      lookup_slope <= slope_table[normal_fraction[15:9]];
      lookup_offset <= normal_fraction[8:0];
    end
  end

  // interpolate
  logic [9:0] slope_correction;

  assign slope_correction = 10'((19'(lookup_slope) * 19'(lookup_offset)) >> 9);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      out_zero <= lookup_zero;
      out_exponent <= lookup_exponent;
      out_reciprocal <= lookup_base - 17'(slope_correction);
    end
  end

endmodule
