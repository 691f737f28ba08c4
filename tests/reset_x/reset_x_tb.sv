`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_HIGH_PS = 354;
  localparam int CORE_LOW_PS = 355;
  localparam int CORE_PERIOD_PS = CORE_HIGH_PS + CORE_LOW_PS;
  localparam int APB_PERIOD_PS = 10000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_PS = 1500000;
  localparam int STATUS_OFFSET = 12'h010;

  logic         clk_core;
  logic         pclk;
  logic         core_rst_n;
  logic         presetn;
  logic         est_tvalid;
  logic         est_tready;
  logic [127:0] est_tdata;
  logic         est_tlast;
  logic [15:0]  est_tuser;
  logic         res_tvalid;
  logic         res_tready;
  logic [63:0]  res_tdata;
  logic         res_tlast;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bse dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .core_rst_n  (core_rst_n),
    .presetn     (presetn),
    .est_tvalid  (est_tvalid),
    .est_tready  (est_tready),
    .est_tdata   (est_tdata),
    .est_tlast   (est_tlast),
    .est_tuser   (est_tuser),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #CORE_LOW_PS clk_core = 1'b1;
      #CORE_HIGH_PS clk_core = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #(APB_PERIOD_PS / 2) pclk = 1'b1;
      #(APB_PERIOD_PS / 2) pclk = 1'b0;
    end
  end

  // quiet ports
  initial begin
    est_tvalid = 1'b0;
    est_tdata = '0;
    est_tlast = 1'b0;
    est_tuser = '0;
    res_tready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  int failures = 0;
  int core_samples = 0;
  int apb_samples = 0;
  string order;

  task automatic miss(input string message);
    failures++;
    $error("RESET-X MISS %s at %0t ps (%s)", message, $time, order);
  endtask

  // A domain's outputs stay known from the end of its own reset once the other domain's reset
  // has also ended: each reset reaches the other domain only through a synchronizer, so a
  // domain that starts unknown is cleared by the other reset a few cycles after it is applied.
  // Each domain's outputs must also be known in the first cycle after its own reset rises.
  bit core_reset_done = 1'b0;
  bit apb_reset_done = 1'b0;
  bit core_first_cycle = 1'b0;
  bit apb_first_cycle = 1'b0;
  bit est_ready_seen = 1'b0;

  // one miss for each stretch in which an output is unknown
  time unknown_since[string];

  task automatic watch(input string name, input logic value);
    if ($isunknown(value)) begin
      if (!unknown_since.exists(name)) begin
        unknown_since[name] = $time;
        miss($sformatf("%s unknown", name));
      end
    end
    else if (unknown_since.exists(name)) begin
      $display("RESET-X %s was unknown from %0t ps to %0t ps", name, unknown_since[name], $time);
      unknown_since.delete(name);
    end
  endtask

  // unit flags and clock gate enables, written for the RTL or the netlist by flag_probes.py
  `include "reset_x_flags.svh"

  // Flags are checked from 3 pclk and 2 clk_core cycles after both resets have ended. Until pclk
  // sees core_hold, its side of a handshake still holds the state from before a core reset, and
  // the clk_core synchronizers pass that on within the 127-cycle wait that the specification
  // gives for it.
  localparam int FLAG_SETTLE_PS = 3 * APB_PERIOD_PS + 2 * CORE_PERIOD_PS;

  time flags_from = 0;

  always @(core_reset_done or apb_reset_done) begin
    if (core_reset_done && apb_reset_done && flags_from == 0) begin
      flags_from = $time + FLAG_SETTLE_PS;
    end
  end

  task automatic first_cycle(input string name, input logic value, input string reset_name);
    if ($isunknown(value)) begin
      miss($sformatf("%s unknown in the first cycle after %s rose", name, reset_name));
    end
  endtask

  // core outputs, sampled in the middle of each clk_core cycle
  always @(negedge clk_core) begin
    if (core_first_cycle) begin
      core_first_cycle <= 1'b0;
      first_cycle("est_tready", est_tready, "core_rst_n");
      first_cycle("res_tvalid", res_tvalid, "core_rst_n");
      first_cycle("res_tlast", res_tlast, "core_rst_n");
      if (est_tready === 1'b1) miss("est_tready high in the first cycle after core_rst_n rose");
      if (res_tvalid === 1'b1) miss("res_tvalid high in the first cycle after core_rst_n rose");
    end
    if (core_reset_done && apb_reset_done) begin
      core_samples++;
      watch("est_tready", est_tready);
      watch("res_tvalid", res_tvalid);
      watch("res_tlast", res_tlast);
      if (flags_from != 0 && $time >= flags_from && ($isunknown(core_flags) || unknown_since.size() != 0)) begin
        for (int i = 0; i < CORE_FLAGS; i++) watch(core_flag_names[i], core_flags[i]);
      end
    end
    if (est_tready === 1'b1 && !est_ready_seen) begin
      est_ready_seen <= 1'b1;
      $display("RESET-X est_tready rose at %0t ps", $time);
    end
  end

  // apb outputs, sampled in the middle of each pclk cycle
  always @(negedge pclk) begin
    if (apb_first_cycle) begin
      apb_first_cycle <= 1'b0;
      first_cycle("apb_pready", apb_pready, "presetn");
      first_cycle("apb_pslverr", apb_pslverr, "presetn");
      first_cycle("irq", irq, "presetn");
    end
    if (apb_reset_done && core_reset_done) begin
      apb_samples++;
      watch("apb_pready", apb_pready);
      watch("apb_pslverr", apb_pslverr);
      watch("irq", irq);
      if (flags_from != 0 && $time >= flags_from && ($isunknown(apb_flags) || unknown_since.size() != 0)) begin
        for (int i = 0; i < APB_FLAGS; i++) watch(apb_flag_names[i], apb_flags[i]);
      end
    end
  end

  // a status read that starts in the first pclk cycle after presetn rises
  task automatic read_status();
    int waited;
    apb_paddr <= STATUS_OFFSET;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 16);
    if (apb_pready !== 1'b1) miss("status read not completed in 16 pclk cycles");
    if ($isunknown(apb_pslverr)) miss("apb_pslverr unknown at the status read");
    if ($isunknown(apb_prdata)) miss("apb_prdata unknown at the status read");
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // core_rst_n low for its minimum length, changed 100 ps after a clk_core edge
  task automatic pulse_core_reset();
    @(posedge clk_core);
    #100 core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #100 core_rst_n = 1'b1;
    core_reset_done = 1'b1;
    @(posedge clk_core);
    core_first_cycle = 1'b1;
    est_ready_seen = 1'b0;
  endtask

  // presetn low for its minimum length, changed 1 ns after a pclk edge
  task automatic pulse_apb_reset();
    @(posedge pclk);
    #1000 presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #1000 presetn = 1'b1;
    apb_reset_done = 1'b1;
    @(posedge pclk);
    apb_first_cycle = 1'b1;
    read_status();
  endtask

  // both resets fall together and each rises after its own minimum length
  task automatic pulse_both_resets();
    time fall;
    @(posedge pclk);
    #1000;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    fall = $time;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #100;
        if ($time - fall < CORE_RESET_CYCLES * CORE_PERIOD_PS) begin
          #(CORE_RESET_CYCLES * CORE_PERIOD_PS - ($time - fall));
        end
        core_rst_n = 1'b1;
        core_reset_done = 1'b1;
        @(posedge clk_core);
        core_first_cycle = 1'b1;
        est_ready_seen = 1'b0;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1000 presetn = 1'b1;
        apb_reset_done = 1'b1;
        @(posedge pclk);
        apb_first_cycle = 1'b1;
        read_status();
      end
    join
  endtask

  // after both resets the configuration transfer must open the estimate port
  task automatic settle(input string after);
    #SETTLE_PS;
    if (core_reset_done && apb_reset_done && !est_ready_seen) begin
      miss($sformatf("est_tready never rose within %0d ns after %s", SETTLE_PS / 1000, after));
    end
  endtask

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    $display("RESET-X order %s", order);

    // every state starts unknown; both resets are inactive
    core_rst_n = 1'b1;
    presetn = 1'b1;
    #20000;

    case (order)
      "together": begin
        pulse_both_resets();
        settle("both resets together");
        pulse_core_reset();
        settle("core_rst_n alone");
        pulse_apb_reset();
        settle("presetn alone");
        pulse_both_resets();
        settle("both resets together");
      end
      "core_first": begin
        pulse_core_reset();
        #200000;
        pulse_apb_reset();
        settle("presetn after core_rst_n");
        pulse_core_reset();
        settle("core_rst_n alone");
      end
      "apb_first": begin
        pulse_apb_reset();
        #200000;
        pulse_core_reset();
        settle("core_rst_n after presetn");
        pulse_apb_reset();
        settle("presetn alone");
      end
      default: begin
        miss($sformatf("unknown order %s", order));
      end
    endcase

    foreach (unknown_since[name]) begin
      miss($sformatf("%s still unknown at the end, since %0t ps", name, unknown_since[name]));
    end
    if (failures == 0) begin
      $display("RESET-X PASS %s at %0t ps, %0d clk_core and %0d pclk cycles checked with %0d and %0d flags",
               order, $time, core_samples, apb_samples, CORE_FLAGS, APB_FLAGS);
    end
    else begin
      $fatal(1, "RESET-X FAIL %s: %0d misses", order, failures);
    end
    $finish;
  end

endmodule
