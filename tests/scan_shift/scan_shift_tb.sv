`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 10;
  localparam int MAX_SHIFTS = 8192;

  logic         clk_core;
  logic         pclk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         est_tready;
  logic         res_tvalid;
  logic [63:0]  res_tdata;
  logic         res_tlast;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  // shift mode: resets held inactive, every other input quiet
  bse dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .core_rst_n  (1'b1),
    .presetn     (1'b1),
    .est_tvalid  (1'b0),
    .est_tready  (est_tready),
    .est_tdata   (128'd0),
    .est_tlast   (1'b0),
    .est_tuser   (16'd0),
    .res_tvalid  (res_tvalid),
    .res_tready  (1'b0),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks at the shift period, in phase
  initial begin
    clk_core = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk_core = 1'b1;
      pclk = 1'b1;
      #(PERIOD_NS / 2);
      clk_core = 1'b0;
      pclk = 1'b0;
    end
  end

  int length [CHAINS];
  int compare_bits;
  int shifts;
  int seed;
  int value;
  logic pattern [CHAINS][MAX_SHIFTS];
  logic sample [CHAINS][MAX_SHIFTS + 1];
  int failures;

  // flops watched one by one, from the chain list
  `include "scan_watch.svh"
  logic watch_sample [WATCHES > 0 ? WATCHES : 1][MAX_SHIFTS + 1];

  // xorshift, so that every simulator draws the same pattern
  function automatic int unsigned next_random(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // the smallest shift count and polarity that explain what a chain gave out
  task automatic diagnose(input int chain);
    for (int delay = 1; delay <= shifts; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int n = delay; n <= shifts && fits; n++) begin
          if (sample[chain][n] !== (pattern[chain][n - delay] ^ polarity[0])) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          $display("SCAN chain %0d behaves as %0d flops with %s output", chain, delay,
                   polarity ? "inverted" : "true");
          return;
        end
      end
    end
    $display("SCAN chain %0d matches no shift of its input", chain);
  endtask

  initial begin
    scan_in = '0;
    if (!$value$plusargs("compare=%d", compare_bits)) begin
      compare_bits = 256;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    shifts = 0;
    value = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if ($value$plusargs("length0=%d", value)) length[0] = value;
    if ($value$plusargs("length1=%d", value)) length[1] = value;
    if ($value$plusargs("length2=%d", value)) length[2] = value;
    if ($value$plusargs("length3=%d", value)) length[3] = value;
    if ($value$plusargs("length4=%d", value)) length[4] = value;
    if ($value$plusargs("length5=%d", value)) length[5] = value;
    if ($value$plusargs("length6=%d", value)) length[6] = value;
    if ($value$plusargs("length7=%d", value)) length[7] = value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] + compare_bits > shifts) begin
        shifts = length[chain] + compare_bits;
      end
    end

    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL: %0d shifts, more than %0d", shifts, MAX_SHIFTS);
      $fatal(1);
    end

    // random pattern, with a run of ones and a run of zeros at the start
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = seed * 2654435761 + chain + 1;
      for (int n = 0; n < shifts; n++) begin
        state = next_random(state);
        pattern[chain][n] = state[16];
      end
      for (int n = 0; n < 4; n++) begin
        pattern[chain][n] = 1'b1;
        pattern[chain][n + 4] = 1'b0;
      end
    end

    // sample after n shifts, then present bit n, away from the rising edges
    for (int n = 0; n <= shifts; n++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain][n] = scan_out[chain];
        if (n < shifts) begin
          scan_in[chain] = pattern[chain][n];
        end
      end
      for (int watch = 0; watch < WATCHES; watch++) begin
        watch_sample[watch][n] = watch_output(watch);
      end
    end

    // every link inverts, so a chain of odd length gives the complement
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int first_miss;
      logic polarity;
      misses = 0;
      first_miss = -1;
      polarity = length[chain] % 2;
      for (int n = length[chain]; n <= shifts; n++) begin
        if (sample[chain][n] !== (pattern[chain][n - length[chain]] ^ polarity)) begin
          misses++;
          if (first_miss < 0) begin
            first_miss = n;
          end
        end
      end
      if (misses == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out of scan_out[%0d] as expected (%s)", chain,
                 length[chain], shifts - length[chain] + 1, chain, polarity ? "inverted" : "true");
      end
      else begin
        failures++;
        $display("SCAN chain %0d MISS: %0d flops expected, %0d of %0d bits wrong, first after %0d shifts",
                 chain, length[chain], misses, shifts - length[chain] + 1, first_miss);
        diagnose(chain);
      end
    end

    // a watched flop at position p holds what was shifted in p shifts before, inverted at odd positions
    for (int watch = 0; watch < WATCHES; watch++) begin
      int chain;
      int position;
      int misses;
      chain = watch_chain(watch);
      position = watch_position(watch);
      misses = 0;
      for (int n = position; n <= shifts; n++) begin
        if (watch_sample[watch][n] !== (pattern[chain][n - position] ^ position[0])) begin
          misses++;
        end
      end
      if (misses == 0) begin
        $display("SCAN watch %s: position %0d of chain %0d, %0d bits as expected", watch_name(watch), position, chain,
                 shifts - position + 1);
      end
      else begin
        failures++;
        $display("SCAN watch %s MISS: position %0d of chain %0d, %0d of %0d bits wrong", watch_name(watch), position,
                 chain, misses, shifts - position + 1);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts at %0d ns", CHAINS, shifts, PERIOD_NS);
    end
    else begin
      $display("SCAN FAIL: %0d misses over %0d chains and %0d watched flops", failures, CHAINS, WATCHES);
      $fatal(1);
    end
    $finish;
  end

endmodule
