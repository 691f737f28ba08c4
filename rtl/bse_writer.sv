module bse_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        res_push,
  input  logic [63:0] res_data,
  input  logic        res_last,
  output logic        res_room,
  output logic        res_pending,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        subband_done
);

  // unit clock gate
  logic active;
  logic gate_enable;
  logic gclk;
  logic [3:0] count;

  assign gate_enable = rst || res_push || active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= res_push || count != 4'd0 || res_tvalid || subband_done;
    end
  end

  bse_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // result fifo
  logic [7:0][64:0] entries;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             advance;
  logic             pop;

  assign advance = !res_tvalid || res_tready;
  assign pop = advance && count != 4'd0;
  assign res_room = count == 4'd0;
  assign res_pending = count != 4'd0 || res_tvalid;

  always_ff @(posedge gclk) begin
    if (res_push) begin
      entries[write_pointer] <= {res_last, res_data};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (res_push) begin
        write_pointer <= 3'(write_pointer + 3'd1);
      end
      if (pop) begin
        read_pointer <= 3'(read_pointer + 3'd1);
      end
      count <= 4'(count + 4'(res_push) - 4'(pop));
    end
  end

  // port registers
  // valid is masked by the reset so that no beat is taken in the cycle the reset arrives
  logic valid_q;

  assign res_tvalid = valid_q & ~rst;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_q <= 1'b0;
      subband_done <= 1'b0;
    end else begin
      if (advance) begin
        valid_q <= count != 4'd0;
      end
      subband_done <= res_tvalid && res_tready && res_tlast;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      res_tlast <= 1'b0;
    end else if (pop) begin
      res_tlast <= entries[read_pointer][64];
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      res_tdata <= entries[read_pointer][63:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst && res_push) begin
      assert (count != 4'd8 || pop)
      else $error("result fifo overflow");
    end
  end

endmodule
