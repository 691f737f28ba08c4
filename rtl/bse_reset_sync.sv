module bse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic meta_q;
  logic hold_q;

  always_ff @(posedge clk) begin
    meta_q <= ~rst_n_in;
    hold_q <= meta_q;
  end

  assign rst_out = test_mode ? ~rst_n_in : hold_q;

endmodule
