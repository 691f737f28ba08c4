module bse_memory_checks (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  bit armed = 1'b0;
  bit [255:0] unread = '0;

  // each subband writes a correlation or power word once, and selection reads the bank
  // before the next subband in it, so a second write with no read between breaks the order
  always @(posedge clk) begin
    if (bse_tb.core_rst_n !== 1'b1) begin
      armed <= 1'b1;
      unread <= '0;
    end else if (armed && ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        if (unread[addr_in]) begin
          $error("BENCH FAIL: %m written twice at address %0d with no read between, at %0t", addr_in, $time);
        end
        unread[addr_in] <= 1'b1;
      end else begin
        unread <= '0;
      end
    end
  end

endmodule

// the estimate macros are left out, because a discarded frame is refilled without a read
bind fakeram_256x64 bse_memory_checks u_memory_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
