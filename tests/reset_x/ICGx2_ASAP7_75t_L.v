module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  // An unknown enable keeps the gate closed. A rise from 0 to X would count as a clock edge in
  // the RTL and apply a synchronous reset behind a gate that the reset never opened.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
