module bse_gate_checks (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  // one edge of margin over synchronizer, reset stage and gate latency
  localparam int CORE_OPEN_EDGES = 5;
  localparam int APB_OPEN_EDGES = 4;

  bit core_side = 1'b0;
  bit apb_side = 1'b0;
  int core_low_edges = 0;
  int apb_low_edges = 0;

  // clock domain, from the other clock's level at this gate's edges
  always @(posedge clock) begin
    if (bse_tb.pclk === 1'b0) begin
      core_side <= 1'b1;
    end
    if (bse_tb.clk_core === 1'b0) begin
      apb_side <= 1'b1;
    end
  end

  // gate open while its own reset is applied
  always @(posedge clock) begin
    int core_edges;
    int apb_edges;

    core_edges = (bse_tb.core_rst_n === 1'b0) ? core_low_edges + 1 : 0;
    apb_edges = (bse_tb.presetn === 1'b0) ? apb_low_edges + 1 : 0;
    core_low_edges <= core_edges;
    apb_low_edges <= apb_edges;

    if (core_side && !apb_side && core_edges >= CORE_OPEN_EDGES && (enable | test_enable) !== 1'b1) begin
      $error("BENCH FAIL: clk_core gate %m closed %0d edges into the core reset, at %0t", core_edges, $time);
    end
    if (apb_side && !core_side && apb_edges >= APB_OPEN_EDGES && (enable | test_enable) !== 1'b1) begin
      $error("BENCH FAIL: pclk gate %m closed %0d edges into the APB reset, at %0t", apb_edges, $time);
    end
  end

endmodule

// the unit gates, the only ICGx2 cells in the RTL

bind ICGx2_ASAP7_75t_L bse_gate_checks u_gate_check (
  .clock       (CLK),
  .enable      (ENA),
  .test_enable (SE)
);
