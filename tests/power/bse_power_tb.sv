`timescale 1ps / 1ps

module bse_power_tb;

  localparam int CORE_HIGH_PS = 354;
  localparam int CORE_LOW_PS = 355;
  localparam int APB_HALF_PS = 5000;
  localparam int CANDIDATES = 16;
  localparam int BEATS = 1024;
  localparam int DATA_SETS = 8;
  localparam int RESULTS = 8;
  localparam int CONFIG_WORDS = 35;
  localparam longint SETUP_LIMIT = 200000;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic est_tvalid = 1'b0;
  logic est_tready;
  logic [127:0] est_tdata = '0;
  logic est_tlast = 1'b0;
  logic [15:0] est_tuser = '0;
  logic res_tvalid;
  logic res_tready = 1'b1;
  logic [63:0] res_tdata;
  logic res_tlast;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bse dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .core_rst_n(core_rst_n),
    .presetn(presetn),
    .est_tvalid(est_tvalid),
    .est_tready(est_tready),
    .est_tdata(est_tdata),
    .est_tlast(est_tlast),
    .est_tuser(est_tuser),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [127:0] estimates [BEATS * DATA_SETS];
  logic [63:0] expected [RESULTS * DATA_SETS];
  logic [31:0] config_words [CONFIG_WORDS];

  int subbands;
  longint slot_cycles;
  string saif_file;
  string case_dir;

  bit in_slot = 1'b0;
  longint slot_cycle = 0;
  longint last_result_cycle = -1;
  int result_beats = 0;
  int finished_subbands = 0;
  int mismatches = 0;
  int errors = 0;

  always begin
    #CORE_LOW_PS clk_core = 1'b1;
    #CORE_HIGH_PS clk_core = 1'b0;
  end

  always begin
    #APB_HALF_PS pclk = ~pclk;
  end

  task automatic fail(input string message);
    $display("POWER BENCH FAIL %s", message);
    errors = errors + 1;
  endtask

  // apb transfer, sampled at the falling edge of its access phase
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      @(posedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %08x to %03x refused", data, address));
    end
  endtask

  // wait until no commit is pending and a set is staged in clk_core
  task automatic wait_staged();
    logic [31:0] status;
    logic error;
    for (int poll = 0; poll < 200; poll++) begin
      apb_access(1'b0, 12'h010, 32'h0, status, error);
      if (status[0] === 1'b0 && status[2] === 1'b1) begin
        return;
      end
    end
    fail("configuration not staged after 200 reads of STATUS");
  endtask

  // results: one check at each falling edge of clk_core, transfer at the next rising edge
  always @(negedge clk_core) begin
    if (in_slot && res_tvalid === 1'b1 && res_tready === 1'b1) begin
      int subband;
      int order;
      logic [63:0] want;
      subband = result_beats / RESULTS;
      order = result_beats % RESULTS;
      want = expected[(subband % DATA_SETS) * RESULTS + order];
      want[39:32] = 8'(subband);
      if (res_tdata !== want || res_tlast !== (order == RESULTS - 1)) begin
        if (mismatches < 5) begin
          $display("POWER BENCH result %0d of subband %0d is %016x last %b, expected %016x",
                   order, subband, res_tdata, res_tlast, want);
        end
        mismatches = mismatches + 1;
      end
      result_beats = result_beats + 1;
      if (order == RESULTS - 1) begin
        finished_subbands = finished_subbands + 1;
        last_result_cycle = slot_cycle;
      end
    end
  end

  always @(posedge clk_core) begin
    if (in_slot) begin
      slot_cycle <= slot_cycle + 1;
    end
  end

  // estimate stream, back to back from the start of the slot
  initial begin
    wait (in_slot);
    for (int subband = 0; subband < subbands; subband++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        logic ready;
        est_tvalid = 1'b1;
        est_tdata = estimates[(subband % DATA_SETS) * BEATS + beat];
        est_tlast = (beat == BEATS - 1);
        est_tuser = {3'b000, 8'(subband), 5'(CANDIDATES)};
        forever begin
          @(negedge clk_core);
          ready = est_tready;
          @(posedge clk_core);
          #1;
          if (ready === 1'b1) begin
            break;
          end
        end
      end
    end
    est_tvalid = 1'b0;
    est_tlast = 1'b0;
  end

  initial begin
    logic [31:0] unused;
    logic error;
    longint waited;

    if (!$value$plusargs("subbands=%d", subbands)) begin
      subbands = 32;
    end
    if (!$value$plusargs("cycles=%d", slot_cycles)) begin
      slot_cycles = 705000;
    end
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/power";
    end
    $readmemh({case_dir, "/estimates.hex"}, estimates);
    $readmemh({case_dir, "/results.hex"}, expected);
    $readmemh({case_dir, "/config.hex"}, config_words);

    // resets, longer than both minimum lengths
    repeat (6) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (16) @(posedge clk_core);
    #1;
    core_rst_n = 1'b1;

    // configuration, once the transfer after reset is done
    wait_staged();
    apb_write(12'h004, config_words[0]);
    apb_write(12'h008, config_words[1]);
    apb_write(12'h00C, config_words[2]);
    for (int beam = 0; beam < 32; beam++) begin
      apb_write(12'h100 + 12'(4 * beam), config_words[3 + beam]);
    end
    apb_write(12'h000, 32'h1);
    wait_staged();

    waited = 0;
    while (est_tready !== 1'b1 && waited < SETUP_LIMIT) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (est_tready !== 1'b1) begin
      fail("est_tready stays low after the configuration");
    end

    // the slot starts here and is averaged to its end
    @(posedge clk_core);
    #1;
    if (saif_file != "") begin
      $dumpfile(saif_file);
      $dumpvars(0, dut);
    end
    in_slot = 1'b1;
    $display("POWER slot starts at %0t ps: %0d subbands of %0d candidates in %0d cycles",
             $time, subbands, CANDIDATES, slot_cycles);
    repeat (slot_cycles) @(posedge clk_core);
    #1;
    $display("POWER slot ends at %0t ps", $time);

    if (finished_subbands != subbands) begin
      fail($sformatf("%0d of %0d subbands finished within the slot", finished_subbands, subbands));
    end
    if (result_beats != subbands * RESULTS) begin
      fail($sformatf("%0d result beats, expected %0d", result_beats, subbands * RESULTS));
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d result beats differ from the reference model", mismatches));
    end
    $display("POWER subbands %0d busy_cycles %0d slot_cycles %0d", finished_subbands,
             last_result_cycle + 1, slot_cycles);
    if (errors != 0) begin
      $fatal(1, "POWER BENCH FAIL with %0d errors", errors);
    end
    $display("POWER BENCH PASS");
    $finish;
  end

endmodule
