`timescale 1ns / 1ps

module bse_tb;

  localparam int CASE_WORDS = 16384;
  localparam int CONFIG_BASE = 16;
  localparam int CONFIG_WORDS = 20;
  localparam int SUBBAND_BASE = 176;
  localparam int SUBBAND_WORDS = 40;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_CONFIGS = 8;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CORR_SHIFT = 12'h004;
  localparam logic [11:0] MAX_PICKS = 12'h008;
  localparam logic [11:0] SINR_MIN = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] ERROR = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h018;
  localparam logic [11:0] SUBBAND_COUNT = 12'h01C;
  localparam logic [11:0] NOISE_FLOOR = 12'h100;

  // outputs are judged from this edge of a reset on
  localparam int CORE_RESET_EDGES = 3;
  localparam int APB_RESET_EDGES = 3;
  localparam int APB_HOLD_EDGES = 4;

  logic clk_core;
  logic pclk;
  logic core_rst_n;
  logic presetn;
  logic est_tvalid;
  logic est_tready;
  logic [127:0] est_tdata;
  logic est_tlast;
  logic [15:0] est_tuser;
  logic res_tvalid;
  logic res_tready;
  logic [63:0] res_tdata;
  logic res_tlast;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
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

  logic [63:0] cases [CASE_WORDS];

  string test;
  int seed;
  real period_ns;
  int failures;
  int notes;
  longint cycle;
  longint pclk_cycle;
  logic [31:0] random_state;

  // scoreboard state
  int expect_list [1024];
  int expect_head;
  int expect_tail;
  int beat_index;
  bit alive [4];
  longint first_beat_cycle [MAX_RECORDS];
  longint tlast_cycle [MAX_RECORDS];
  longint first_result_cycle [MAX_RECORDS];
  longint last_result_cycle [MAX_RECORDS];
  int used_config [MAX_RECORDS];
  int required_config [MAX_RECORDS];
  bit lost [MAX_RECORDS];
  bit finished [MAX_RECORDS];
  longint commit_write_cycle [MAX_CONFIGS];
  longint commit_staged_cycle [MAX_CONFIGS];
  int stage_cycles;
  int range_busy;
  int bad_sent;
  bit timing_rules;
  bit monotonic;
  int config_floor;
  int done_count;
  int total_done;
  int lost_count;

  // reset tracking
  int core_low_edges;
  int core_high_edges;
  int core_reset_count;
  int apb_low_edges;
  int apb_high_edges;
  int apb_reset_count;
  bit apb_hold_armed;
  bit apb_hold_window;
  bit apb_hold_failed;
  int apb_hold_edges;
  int apb_hold_checks;
  logic previous_res_valid;
  logic previous_res_ready;
  logic [63:0] previous_res_data;
  logic previous_res_last;
  bit started;

  // stream control
  bit presenting;
  int gap_percent;
  int gap_longest;
  int ready_mode;
  int ready_percent;
  int current_record;
  int current_beat;
  int records_sent;

  // register model
  bit apb_locked;
  bit apb_busy;
  logic [4:0] shadow_shift;
  logic [3:0] shadow_picks;
  logic [21:0] shadow_sinr;
  logic [23:0] shadow_floor [32];
  logic [2:0] shadow_enable;
  int count_history [16];
  int busy_frames;
  bit record_busy [MAX_RECORDS];
  logic [15:0] busy_history;
  longint staged_pclk;
  longint unstaged_pclk;
  longint apb_release_pclk;
  int last_count_read;
  longint count_relaxed_until;

  // helpers

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int random_below(input int limit);
    random_state = xorshift32(random_state);
    return int'(random_state % limit);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: %s (test %s, cycle %0d, time %0t)", message, test, cycle, $time);
    if (failures >= 20) begin
      $display("BENCH FAIL: too many failures");
      $finish;
    end
  endtask

  task automatic note(input string message);
    notes++;
    $display("note: %s (cycle %0d)", message, cycle);
  endtask

  // case file fields

  function automatic int record_base(input int r);
    return SUBBAND_BASE + SUBBAND_WORDS * r;
  endfunction

  function automatic int record_count();
    return int'(cases[2]);
  endfunction

  function automatic logic [15:0] record_tuser(input int r);
    return cases[record_base(r)][15:0];
  endfunction

  function automatic int record_beats(input int r);
    return int'(cases[record_base(r)][31:16]);
  endfunction

  function automatic int record_start(input int r);
    return int'(cases[record_base(r)][47:32]);
  endfunction

  function automatic int record_groups(input int r);
    return int'(cases[record_base(r)][51:48]);
  endfunction

  function automatic bit record_cut(input int r);
    return cases[record_base(r)][53];
  endfunction

  function automatic int option_count(input int r);
    return int'(cases[record_base(r) + 5][2:0]);
  endfunction

  function automatic int option_config(input int r, input int j);
    return int'(cases[record_base(r) + 5][8 + 8 * j +: 4]);
  endfunction

  function automatic int option_beats(input int r, input int j);
    return int'(cases[record_base(r) + 5][12 + 8 * j +: 4]);
  endfunction

  function automatic logic [63:0] option_word(input int r, input int j, input int k);
    return cases[record_base(r) + 8 + 8 * j + k];
  endfunction

  function automatic int record_id(input int r);
    return int'(cases[record_base(r) + 6][7:0]);
  endfunction

  function automatic int record_error(input int r);
    return int'(cases[record_base(r) + 6][16]);
  endfunction

  function automatic int record_commit(input int r);
    return int'(cases[record_base(r) + 6][59:56]);
  endfunction

  function automatic bit record_drain(input int r);
    return cases[record_base(r) + 6][60];
  endfunction

  function automatic bit record_reset(input int r);
    return cases[record_base(r) + 6][61];
  endfunction

  function automatic logic [2:0] record_causes(input int r);
    return option_word(r, 0, 0)[52:50];
  endfunction

  function automatic logic [4:0] config_shift(input int c);
    return cases[CONFIG_BASE + CONFIG_WORDS * c][4:0];
  endfunction

  function automatic logic [3:0] config_picks(input int c);
    return cases[CONFIG_BASE + CONFIG_WORDS * c][11:8];
  endfunction

  function automatic logic [21:0] config_sinr(input int c);
    return cases[CONFIG_BASE + CONFIG_WORDS * c][37:16];
  endfunction

  function automatic logic [23:0] config_floor_value(input int c, input int b);
    logic [63:0] word;
    word = cases[CONFIG_BASE + CONFIG_WORDS * c + 1 + b / 2];
    return (b % 2 == 0) ? word[23:0] : word[55:32];
  endfunction

  // clocks

  initial begin
    real high_ns;
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    high_ns = period_ns / 2.0;
    #1;
    forever begin
      #(high_ns) clk_core = 1;
      #(period_ns - high_ns) clk_core = 0;
    end
  end

  initial begin
    int phase;
    pclk = 0;
    if (!$value$plusargs("seed=%d", phase)) begin
      phase = 1;
    end
    phase = int'(xorshift32(32'(phase) * 32'h9E3779B9 + 32'h1234567) % 10000);
    #(1.0 + phase / 1000.0);
    forever begin
      #5 pclk = 1;
      #5 pclk = 0;
    end
  end

  // monitors on clk_core

  always @(posedge clk_core) begin
    cycle <= cycle + 1;

    if (core_rst_n === 1'b0) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges = core_high_edges + 1;
      if (core_high_edges == 1) begin
        core_low_edges = 0;
      end
    end

    // reset window
    if (core_rst_n === 1'b0 && core_low_edges >= CORE_RESET_EDGES) begin
      assert (est_tready === 1'b0) else fail("est_tready is not 0 during core reset");
      assert (res_tvalid === 1'b0) else fail("res_tvalid is not 0 during core reset");
    end
    if (core_rst_n === 1'b1 && core_high_edges <= 2 && started) begin
      assert (est_tready === 1'b0) else fail("est_tready rises right at the end of core reset");
    end
    if (core_rst_n === 1'b0 && core_low_edges == CORE_RESET_EDGES) begin
      flush_expected();
    end

    // presetn alone drops the staged set 2 pclk and 4 clk_core edges after it falls
    if (apb_hold_window) begin
      apb_hold_edges = apb_hold_edges + 1;
    end else begin
      apb_hold_edges = 0;
    end
    if (apb_hold_edges > APB_HOLD_EDGES) begin
      apb_hold_checks++;
      if (est_tready !== 1'b0 && !apb_hold_failed) begin
        apb_hold_failed = 1;
        fail($sformatf("est_tready is %b after %0d clk_core edges of the applied presetn", est_tready,
                       apb_hold_edges - 1));
      end
    end

    // in test_mode the core reset acts from the first edge
    if (test_mode === 1'b1 && core_rst_n === 1'b0 && (started || core_low_edges > 1)) begin
      assert (est_tready === 1'b0) else fail("est_tready is not 0 while core_rst_n is 0 in test_mode");
      assert (res_tvalid === 1'b0) else fail("res_tvalid is not 0 while core_rst_n is 0 in test_mode");
    end

    // result stream rules
    if (started && core_rst_n === 1'b1 && core_high_edges > 1) begin
      assert (!$isunknown(res_tvalid)) else fail("res_tvalid is unknown");
      assert (!$isunknown(est_tready)) else fail("est_tready is unknown");
      if (previous_res_valid === 1'b1 && previous_res_ready !== 1'b1) begin
        assert (res_tvalid === 1'b1) else fail("res_tvalid fell before the beat was accepted");
        assert (res_tdata === previous_res_data) else fail("res_tdata changed while res_tvalid and not res_tready");
        assert (res_tlast === previous_res_last) else fail("res_tlast changed while res_tvalid and not res_tready");
      end
      if (res_tvalid === 1'b1) begin
        assert (!$isunknown(res_tdata) && !$isunknown(res_tlast)) else fail("res_tdata or res_tlast unknown while res_tvalid");
      end
    end
    previous_res_valid = res_tvalid;
    previous_res_ready = res_tready;
    previous_res_data = res_tdata;
    previous_res_last = res_tlast;

    if (started && res_tvalid === 1'b1 && res_tready === 1'b1) begin
      take_beat(res_tdata, res_tlast);
    end
  end

  // monitors on pclk

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;

    if (presetn === 1'b0) begin
      apb_low_edges = apb_low_edges + 1;
      apb_high_edges = 0;
    end else begin
      apb_high_edges = apb_high_edges + 1;
      if (apb_high_edges == 1) begin
        apb_low_edges = 0;
      end
    end

    if (presetn === 1'b0 && apb_low_edges >= APB_RESET_EDGES) begin
      assert (apb_pready === 1'b0) else fail("apb_pready is not 0 during presetn");
    end

    // The reset configuration is loaded into the committed copy only once the APB reset is no
    // longer applied, so the est_tready window ends at the first edge that sees apb_pready at 1.
    if (apb_hold_armed && presetn === 1'b0 && apb_low_edges == 2) begin
      apb_hold_window = 1;
      apb_hold_failed = 0;
    end
    if (presetn === 1'b1 && apb_pready === 1'b1) begin
      apb_hold_window = 0;
    end
    if (presetn === 1'b0 && apb_low_edges > APB_RESET_EDGES) begin
      assert (irq === 1'b0) else fail("irq is not 0 during presetn");
    end
    if (test_mode === 1'b1 && (started || apb_low_edges > 1)) begin
      assert (apb_pready === presetn) else fail("apb_pready does not follow presetn in test_mode");
    end
    if (started && presetn === 1'b1 && apb_high_edges > APB_RESET_EDGES) begin
      assert (apb_pready === 1'b1) else fail("apb_pready is not 1 outside presetn");
      assert (!$isunknown(irq)) else fail("irq is unknown");
    end
    if (started && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      assert (!$isunknown(apb_pslverr)) else fail("apb_pslverr unknown");
      assert (!$isunknown(apb_prdata) || apb_pwrite === 1'b1) else fail("apb_prdata unknown");
    end

    for (int i = 15; i > 0; i--) begin
      count_history[i] = count_history[i - 1];
    end
    count_history[0] = done_count;
    busy_history = {busy_history[14:0], busy_frames > 0};
    if (presetn === 1'b1 && apb_high_edges == 1) begin
      apb_release_pclk = pclk_cycle;
    end
    if (est_tready === 1'b1 && staged_pclk == NEVER) begin
      staged_pclk = pclk_cycle;
    end
  end

  // result stream backpressure

  always @(negedge clk_core) begin
    case (ready_mode)
      0: res_tready <= 1'b1;
      1: begin
        if (random_below(100) < 8) begin
          res_tready <= (random_below(100) < ready_percent);
        end
      end
      2: res_tready <= 1'b0;
      default: res_tready <= 1'b1;
    endcase
  end

  // idle stream
  always @(negedge clk_core) begin
    if (!presenting) begin
      est_tvalid = 1'b0;
    end
  end

  // idle bus
  always @(negedge pclk) begin
    if (!apb_busy) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  // scoreboard

  task automatic push_expected(input int r);
    expect_list[expect_tail % 1024] = r;
    expect_tail++;
  endtask

  task automatic flush_expected();
    int r;
    for (int i = expect_head; i < expect_tail; i++) begin
      r = expect_list[i % 1024];
      lost[r] = 1;
      lost_count++;
    end
    if (expect_tail != expect_head) begin
      $display("core reset: %0d subbands in flight dropped from the expected results (cycle %0d)",
               expect_tail - expect_head, cycle);
    end
    expect_head = expect_tail;
    beat_index = 0;
    done_count = 0;
    busy_frames = 0;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      record_busy[i] = 0;
    end
    staged_pclk = NEVER;
    unstaged_pclk = pclk_cycle;
    last_count_read = 0;
  endtask

  function automatic int option_index_of(input int r, input int c);
    for (int j = 0; j < option_count(r); j++) begin
      if (option_config(r, j) == c) begin
        return j;
      end
    end
    return -1;
  endfunction

  task automatic choose_options(input int r);
    int count;
    int c;
    int newest_done;
    count = option_count(r);
    for (int j = 0; j < 4; j++) begin
      alive[j] = (j < count);
    end
    // a discarded subband gives the same beat under every configuration
    if (record_error(r)) begin
      return;
    end
    if (required_config[r] >= 0) begin
      for (int j = 0; j < count; j++) begin
        alive[j] = (option_config(r, j) == required_config[r]);
      end
      return;
    end
    if (timing_rules) begin
      newest_done = -1;
      for (int j = 0; j < count; j++) begin
        c = option_config(r, j);
        if (commit_staged_cycle[c] < tlast_cycle[r] && c > newest_done) begin
          newest_done = c;
        end
      end
      for (int j = 0; j < count; j++) begin
        c = option_config(r, j);
        if (c < newest_done) begin
          alive[j] = 0;
        end
        if (commit_write_cycle[c] > cycle) begin
          alive[j] = 0;
        end
      end
    end
    if (!monotonic) begin
      return;
    end
    for (int j = 0; j < count; j++) begin
      if (option_config(r, j) < config_floor) begin
        alive[j] = 0;
      end
    end
  endtask

  task automatic report_mismatch(input int r, input logic [63:0] data, input logic last);
    $display("  subband record %0d (id %0d), result beat %0d: got %016h last %b", r, record_id(r), beat_index,
             data, last);
    for (int j = 0; j < option_count(r); j++) begin
      if (beat_index < option_beats(r, j)) begin
        $display("  configuration %0d expects %016h last %b", option_config(r, j), option_word(r, j, beat_index),
                 beat_index == option_beats(r, j) - 1);
      end else begin
        $display("  configuration %0d expects no beat %0d (%0d beats)", option_config(r, j), beat_index,
                 option_beats(r, j));
      end
    end
    $display("  configuration floor %0d, required %0d, first beat cycle %0d", config_floor, required_config[r],
             first_beat_cycle[r]);
  endtask

  task automatic take_beat(input logic [63:0] data, input logic last);
    int r;
    int count;
    bit any;
    int chosen;
    int lowest;

    if (expect_head == expect_tail) begin
      fail($sformatf("unexpected result beat %016h", data));
      return;
    end
    r = expect_list[expect_head % 1024];
    count = option_count(r);
    if (beat_index == 0) begin
      first_result_cycle[r] = cycle;
      choose_options(r);
    end

    if (data[48] === 1'b0 && data[49] === 1'b0 && !(data[27:24] < data[44:40])) begin
      fail($sformatf("user index %0d not below U %0d", data[27:24], data[44:40]));
    end

    any = 0;
    for (int j = 0; j < count; j++) begin
      if (alive[j]) begin
        if (beat_index >= option_beats(r, j) || option_word(r, j, beat_index) !== data ||
            (last === 1'b1) !== (beat_index == option_beats(r, j) - 1)) begin
          alive[j] = 0;
        end
      end
      any = any | alive[j];
    end
    if (!any) begin
      fail($sformatf("result mismatch on subband record %0d", r));
      report_mismatch(r, data, last);
      alive[0] = 1;
      for (int j = 1; j < 4; j++) begin
        alive[j] = 0;
      end
    end

    if (last === 1'b1) begin
      chosen = -1;
      lowest = 99;
      for (int j = 0; j < count; j++) begin
        if (alive[j]) begin
          if (chosen < 0) begin
            chosen = option_config(r, j);
          end else begin
            chosen = -2;
          end
          if (option_config(r, j) < lowest) begin
            lowest = option_config(r, j);
          end
        end
      end
      used_config[r] = chosen;
      if (lowest != 99 && lowest > config_floor) begin
        config_floor = lowest;
      end
      last_result_cycle[r] = cycle;
      finished[r] = 1;
      if (record_busy[r]) begin
        record_busy[r] = 0;
        busy_frames--;
      end
      expect_head++;
      beat_index = 0;
      done_count++;
      total_done++;
    end else begin
      beat_index++;
    end
  endtask

  // estimate stream driver

  function automatic logic [127:0] beat_data(input int r, inout logic [31:0] state, input int d);
    logic [63:0] word1;
    logic [63:0] shifts;
    logic [63:0] modes;
    logic [127:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    int g;
    int u;
    int mode;
    int shift;
    word1 = cases[record_base(r) + 1];
    shifts = cases[record_base(r) + 2];
    modes = cases[record_base(r) + 3];
    g = d % record_groups(r);
    previous = 0;
    for (int k = 0; k < 4; k++) begin
      u = 4 * g + k;
      state = xorshift32(state);
      value = state;
      mode = (k > 0) ? int'(modes[2 * u +: 2]) : 0;
      case (mode)
        1: value = previous;
        2: value = {previous[15:0], previous[31:16]};
        3: value = previous ^ (state & 32'h0FFF0FFF);
        default: value = state;
      endcase
      if (cases[record_base(r)][52]) begin
        value = word1[63:32];
      end
      previous = value;
      shift = int'(shifts[4 * u +: 4]);
      i_part = $signed(value[15:0]) >>> shift;
      q_part = $signed(value[31:16]) >>> shift;
      data[32 * k +: 32] = {q_part, i_part};
    end
    return data;
  endfunction

  task automatic send_record(input int r, output bit completed);
    logic [31:0] record_seed;
    logic [31:0] state;
    logic [63:0] changes;
    logic [15:0] tuser;
    logic [127:0] data;
    int total;
    int beats;
    int d;
    int gap;
    int resets_at_start;
    bit accepted;

    completed = 0;
    if (record_drain(r)) begin
      wait_drain(2000000);
    end
    if (record_reset(r)) begin
      core_reset_start(8 + random_below(8));
    end
    if (record_commit(r) != 15) begin
      commit_config(record_commit(r));
    end

    // no beat in the two edges before a core reset takes effect
    while (core_rst_n === 1'b0 && core_low_edges < CORE_RESET_EDGES) begin
      @(posedge clk_core);
    end

    presenting = 1;
    current_record = r;
    resets_at_start = core_reset_count;
    record_seed = cases[record_base(r) + 1][31:0];
    changes = cases[record_base(r) + 4];
    total = 256 * record_groups(r);
    beats = record_beats(r);
    state = record_seed;
    for (int n = 0; n < record_start(r); n++) begin
      repeat (4) state = xorshift32(state);
    end
    d = record_start(r);

    for (int n = 0; n < beats; n++) begin
      current_beat = n;
      if (d == total) begin
        d = 0;
        state = record_seed;
      end
      data = beat_data(r, state, d);
      d++;
      tuser = record_tuser(r);
      if (n == int'(changes[15:0])) begin
        tuser = tuser ^ changes[31:16];
      end
      if (n == int'(changes[47:32])) begin
        tuser = tuser ^ changes[63:48];
      end

      gap = 0;
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        gap = 1 + random_below(gap_longest);
      end
      repeat (gap) begin
        @(negedge clk_core);
        est_tvalid = 1'b0;
      end
      @(negedge clk_core);
      est_tvalid = 1'b1;
      est_tdata = data;
      est_tlast = (n == beats - 1) && !record_cut(r);
      est_tuser = tuser;

      accepted = 0;
      forever begin
        @(posedge clk_core);
        if (est_tready === 1'b1) begin
          accepted = 1;
          break;
        end
        if (core_reset_count != resets_at_start) begin
          break;
        end
      end
      if (!accepted) begin
        presenting = 0;
        $display("record %0d abandoned at beat %0d by a core reset", r, n);
        return;
      end
      if (n == 0) begin
        first_beat_cycle[r] = cycle;
        if (!record_busy[r]) begin
          record_busy[r] = 1;
          busy_frames++;
        end
      end
      if (n == beats - 1 && !record_cut(r)) begin
        tlast_cycle[r] = cycle;
        push_expected(r);
      end
    end
    presenting = 0;
    records_sent++;
    completed = 1;
  endtask

  task automatic send_range(input int first, input int last);
    bit completed;
    range_busy++;
    for (int r = first; r <= last; r++) begin
      send_record(r, completed);
    end
    range_busy--;
  endtask

  task automatic wait_drain(input longint limit);
    longint start;
    start = cycle;
    while (expect_head != expect_tail || presenting) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("results still outstanding after %0d cycles (%0d subbands)", limit,
                       expect_tail - expect_head));
        return;
      end
    end
  endtask

  // resets

  task automatic core_reset_release(input int length);
    repeat (length) @(negedge clk_core);
    core_rst_n = 1'b1;
  endtask

  // returns once the reset has taken effect; the release follows by itself
  task automatic core_reset_start(input int length);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    core_reset_count++;
    fork
      core_reset_release(length);
    join_none
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
  endtask

  task automatic core_reset(input int length);
    core_reset_start(length);
    wait (core_rst_n === 1'b1);
  endtask

  task automatic wait_stream_ready(input longint limit);
    longint start;
    start = cycle;
    while (est_tready !== 1'b1) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail("est_tready did not rise after the reset");
        return;
      end
    end
  endtask

  // a result beat is offered without waiting for res_tready
  task automatic wait_offered(input longint limit, input string what);
    longint start;
    start = cycle;
    while (res_tvalid !== 1'b1) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: res_tvalid still 0 after %0d cycles with res_tready at 0", what, limit));
        return;
      end
    end
  endtask

  task automatic shadow_defaults();
    shadow_shift = 16;
    shadow_picks = 8;
    shadow_sinr = 0;
    for (int b = 0; b < 32; b++) begin
      shadow_floor[b] = 0;
    end
    shadow_enable = 0;
  endtask

  // presetn for length pclk cycles; the caller holds the bus
  task automatic apb_reset(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    apb_reset_count++;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    shadow_defaults();
    last_count_read = 0;
    count_relaxed_until = pclk_cycle + 16;
  endtask

  // APB master

  task automatic apb_lock();
    while (apb_locked) begin
      @(posedge pclk);
    end
    apb_locked = 1;
  endtask

  task automatic apb_unlock();
    apb_locked = 0;
  endtask

  // the setup phase starts at the next falling pclk edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits;
    apb_busy = 1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("apb_pready stays low on an access to %03h", address));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_busy = 0;
    if (!write && address[11:2] == STATUS[11:2] && apb_pslverr === 1'b0) begin
      check_status(rdata);
    end
  endtask

  // STATUS levels lag the core by up to 3 pclk cycles
  task automatic check_status(input logic [31:0] value);
    bit settled;
    settled = pclk_cycle - apb_release_pclk > 6;
    if (value[31:3] !== 0 || $isunknown(value)) begin
      fail($sformatf("STATUS reads %08h", value));
    end
    if (settled && busy_history[7:0] == 8'hFF && value[1] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h with a subband in flight", value));
    end
    if (settled && busy_history[7:0] == 8'h00 && value[1] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h with no subband in flight", value));
    end
    if (settled && staged_pclk != NEVER && pclk_cycle - staged_pclk > 6 && value[2] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h after est_tready rose", value));
    end
    if (core_rst_n === 1'b0 && core_low_edges > 20 && pclk_cycle - unstaged_pclk > 6 && value[2] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h during a core reset", value));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input int expect_error);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (expect_error >= 0 && slverr !== expect_error[0]) begin
      fail($sformatf("write %08h to %03h: apb_pslverr %b, expected %0d", wdata, address, slverr, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input int expect_error);
    logic slverr;
    apb_access(1'b0, address, 32'h0, rdata, slverr);
    if (expect_error >= 0 && slverr !== expect_error[0]) begin
      fail($sformatf("read of %03h: apb_pslverr %b, expected %0d", address, slverr, expect_error));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata, 0);
    if (rdata !== expected) begin
      fail($sformatf("%s: read %08h from %03h, expected %08h", what, rdata, address, expected));
    end
  endtask

  task automatic check_count_read(input logic [31:0] value);
    int low;
    int high;
    low = count_history[0];
    high = count_history[0];
    for (int i = 1; i < 15; i++) begin
      if (count_history[i] < low) begin
        low = count_history[i];
      end
      if (count_history[i] > high) begin
        high = count_history[i];
      end
    end
    if (pclk_cycle < count_relaxed_until) begin
      low = 0;
    end
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("SUBBAND_COUNT read %0d, counter held %0d to %0d in the last 14 pclk cycles", value, low, high));
    end
    if (int'(value) < last_count_read) begin
      fail($sformatf("SUBBAND_COUNT went back from %0d to %0d", last_count_read, value));
    end
    last_count_read = int'(value);
  endtask

  task automatic read_count(output logic [31:0] value);
    apb_read(SUBBAND_COUNT, value, 0);
    check_count_read(value);
  endtask

  // configuration

  task automatic write_config(input int c, input bit all);
    if (all || shadow_shift !== config_shift(c)) begin
      apb_write(CORR_SHIFT, 32'(config_shift(c)), 0);
      shadow_shift = config_shift(c);
    end
    if (all || shadow_picks !== config_picks(c)) begin
      apb_write(MAX_PICKS, 32'(config_picks(c)), 0);
      shadow_picks = config_picks(c);
    end
    if (all || shadow_sinr !== config_sinr(c)) begin
      apb_write(SINR_MIN, 32'(config_sinr(c)), 0);
      shadow_sinr = config_sinr(c);
    end
    for (int b = 0; b < 32; b++) begin
      if (all || shadow_floor[b] !== config_floor_value(c, b)) begin
        apb_write(NOISE_FLOOR + 12'(4 * b), 32'(config_floor_value(c, b)), 0);
        shadow_floor[b] = config_floor_value(c, b);
      end
    end
  endtask

  task automatic wait_commit_done(input string what);
    logic [31:0] status;
    for (int polls = 0; polls < 200; polls++) begin
      apb_read(STATUS, status, 0);
      if (status[0] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("COMMIT_PENDING stays set after %s", what));
  endtask

  // the first commit of each configuration bounds the subbands that may use it
  task automatic commit_write(input int c);
    apb_write(CTRL, 32'h1, 0);
    if (commit_write_cycle[c] == NEVER) begin
      commit_write_cycle[c] = cycle;
      commit_staged_cycle[c] = cycle + stage_cycles;
    end
  endtask

  task automatic commit_config(input int c);
    apb_lock();
    wait_commit_done("an earlier transfer");
    write_config(c, 0);
    commit_write(c);
    wait_commit_done($sformatf("the commit of configuration %0d", c));
    apb_unlock();
  endtask

  task automatic check_registers_match_shadow();
    apb_check(CORR_SHIFT, 32'(shadow_shift), "CORR_SHIFT");
    apb_check(MAX_PICKS, 32'(shadow_picks), "MAX_PICKS");
    apb_check(SINR_MIN, 32'(shadow_sinr), "SINR_MIN");
    apb_check(IRQ_ENABLE, 32'(shadow_enable), "IRQ_ENABLE");
    for (int b = 0; b < 32; b++) begin
      apb_check(NOISE_FLOOR + 12'(4 * b), 32'(shadow_floor[b]), "NOISE_FLOOR");
    end
  endtask

  task automatic check_irq(input logic [2:0] error_bits, input string what);
    repeat (3) @(posedge pclk);
    if (irq !== |(error_bits & shadow_enable)) begin
      fail($sformatf("%s: irq %b with ERROR %03b and IRQ_ENABLE %03b", what, irq, error_bits, shadow_enable));
    end
  endtask

  // poll ERROR until it holds the expected bits
  task automatic wait_error(input logic [2:0] expected, input string what);
    logic [31:0] value;
    for (int polls = 0; polls < 40; polls++) begin
      apb_read(ERROR, value, 0);
      if (value === 32'(expected)) begin
        check_irq(expected, what);
        return;
      end
      if ((value[2:0] & ~expected) != 0 || value[31:3] != 0) begin
        break;
      end
    end
    fail($sformatf("%s: ERROR reads %08h, expected %03b", what, value, expected));
  endtask

  task automatic clear_error(input logic [2:0] bits);
    apb_write(ERROR, 32'(bits), 0);
  endtask

  task automatic set_enable(input logic [2:0] bits);
    apb_write(IRQ_ENABLE, 32'(bits), 0);
    shadow_enable = bits;
  endtask

  task automatic check_idle_status(input string what);
    repeat (20) @(posedge pclk);
    apb_check(STATUS, 32'h4, what);
  endtask

  task automatic final_count_check();
    logic [31:0] value;
    repeat (20) @(posedge pclk);
    read_count(value);
    if (value !== 32'(done_count)) begin
      fail($sformatf("SUBBAND_COUNT reads %0d, %0d subbands completed since the last core reset", value, done_count));
    end
  endtask

  task automatic print_configs(input int first, input int last);
    string line;
    line = "";
    for (int r = first; r <= last; r++) begin
      line = {line, $sformatf(" %0d", used_config[r])};
    end
    $display("configuration used by records %0d to %0d:%s", first, last, line);
  endtask

  // runs

  task automatic run_workload();
    longint first;
    longint interval_sum;
    real interval;
    int lanes;
    int measured;
    int passes;
    commit_config(0);
    ready_mode = 0;
    send_range(0, 31);
    wait_drain(400000);
    first = first_beat_cycle[0];
    interval = real'(last_result_cycle[31] - last_result_cycle[0]) / 31.0;
    lanes = int'(cases[3]);
    measured = 0;
    for (int l = 8; l >= 2; l--) begin
      passes = (136 + l - 1) / l;
      if (interval >= 256.0 * passes) begin
        measured = l;
      end
    end
    $display("first subband: %0d cycles from est_tlast to its first result beat",
             first_result_cycle[0] - tlast_cycle[0]);
    $display("slot: first beat at cycle %0d, last result at cycle %0d", first, last_result_cycle[31]);
    $display("FIGURE subband_cycles %0d", longint'(interval + 0.5));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", last_result_cycle[31] - first);
    $display("FIGURE slot_start_ns %0d", longint'(real'(first) * period_ns));
    $display("FIGURE slot_end_ns %0d", longint'(real'(last_result_cycle[31]) * period_ns));
    $display("measured interval %.1f cycles fits %0d lanes; package LANES %0d", interval, measured, lanes);
    if (lanes == 0) begin
      fail("the case file gives no LANES");
    end else if (measured != lanes) begin
      note($sformatf("the interval fits %0d lanes, the package gives %0d", measured, lanes));
    end
    final_count_check();
    check_idle_status("STATUS after the workload");
  endtask

  task automatic status_reader();
    logic [31:0] value;
    forever begin
      repeat (20 + random_below(200)) @(posedge pclk);
      apb_lock();
      case (random_below(3))
        0: read_count(value);
        1: begin
          apb_read(STATUS, value, 0);
          if (value[31:3] !== 0 || $isunknown(value)) begin
            fail($sformatf("STATUS reads %08h", value));
          end
        end
        default: apb_check(ERROR, 32'h0, "ERROR in a clean run");
      endcase
      apb_unlock();
    end
  endtask

  task automatic run_random();
    string name;
    commit_config(0);
    timing_rules = 1;
    gap_percent = 10;
    gap_longest = 8;
    ready_mode = 1;
    ready_percent = 70;
    fork
      status_reader();
    join_none
    send_range(0, record_count() - 1);
    ready_mode = 0;
    wait_drain(400000);
    print_configs(0, record_count() - 1);
    apb_lock();
    final_count_check();
    apb_check(ERROR, 32'h0, "ERROR after the random run");
    apb_unlock();
  endtask

  task automatic run_scale();
    logic [63:0] word;
    int value;
    ready_mode = 0;
    send_range(0, record_count() - 1);
    wait_drain(100000);
    for (int r = 0; r < record_count(); r += 2) begin
      word = option_word(r, 0, 0);
      if (word[21:16] == 47) begin
        value = int'(word[15:0]);
      end else if (word[21:16] == 48) begin
        value = 2 * int'(word[15:0]);
      end else begin
        value = 0;
      end
      if (value < 65532 || value > 65540) begin
        fail($sformatf("strong user at configuration %0d: SINR %016h is not 2^16", r / 2, word));
      end
    end
    print_configs(0, record_count() - 1);
    final_count_check();
  endtask

  task automatic commit_at(input int c, input longint when);
    while (cycle < when) begin
      @(posedge clk_core);
    end
    commit_write(c);
  endtask

  task automatic run_commit();
    int lanes;
    longint accumulation;
    longint latency;
    longint selection;
    longint base;
    longint period;
    longint hold_start;
    logic [31:0] value;
    logic slverr;

    commit_config(0);
    timing_rules = 1;
    ready_mode = 0;
    lanes = int'(cases[3]);
    if (lanes < 2) begin
      lanes = 6;
    end
    accumulation = 256 * ((136 + lanes - 1) / lanes);

    // commits during the ingest, accumulation and selection of subband 5
    fork
      send_range(0, 31);
    join_none
    wait (finished[0]);
    latency = first_result_cycle[0] - tlast_cycle[0];
    selection = latency - accumulation;
    if (selection < 100) begin
      selection = 100;
    end
    apb_lock();
    write_config(1, 0);
    while (!(current_record == 5 && current_beat >= 64)) begin
      @(posedge clk_core);
    end
    commit_write(1);
    $display("commit 1 written at cycle %0d, at beat %0d of subband 5", cycle, current_beat);
    wait_commit_done("commit 1");
    write_config(2, 0);
    wait (first_result_cycle[4] > 0);
    base = first_result_cycle[4];
    commit_at(2, base - selection + accumulation / 2);
    $display("commit 2 written at cycle %0d, estimated middle of the accumulation of subband 5", cycle);
    wait_commit_done("commit 2");
    write_config(3, 0);
    wait (finished[4]);
    period = last_result_cycle[4] - last_result_cycle[3];
    commit_at(3, base + period - selection / 2);
    $display("commit 3 written at cycle %0d, estimated selection of subband 5", cycle);
    wait_commit_done("commit 3");
    apb_unlock();
    wait (finished[31]);
    $display("subband 5: est_tlast at cycle %0d, first result at cycle %0d", tlast_cycle[5], first_result_cycle[5]);
    print_configs(0, 31);

    // commit while results are held back, with a write before the acknowledge
    fork
      send_range(32, 63);
    join_none
    while (current_record < 40) begin
      @(posedge clk_core);
    end
    ready_mode = 2;
    hold_start = cycle;
    apb_lock();
    repeat (20) @(posedge pclk);
    write_config(4, 0);
    commit_write(4);
    apb_access(1'b1, CORR_SHIFT, 32'(config_shift(3)), value, slverr);
    if (slverr !== 1'b1) begin
      fail("a CORR_SHIFT write right after COMMIT was not refused");
    end
    apb_check(CORR_SHIFT, 32'(config_shift(4)), "CORR_SHIFT after a refused write");
    wait_commit_done("commit 4 with res_tready low");
    if (cycle - hold_start >= 20000) begin
      fail("the commit did not complete while res_tready was held low");
    end
    $display("commit 4 complete %0d cycles into the 20000-cycle hold of res_tready", cycle - hold_start);
    apb_unlock();
    while (cycle - hold_start < 20000) begin
      @(posedge clk_core);
    end
    if (res_tvalid !== 1'b1) begin
      fail("no result beat offered at the end of the res_tready hold");
    end
    ready_mode = 0;
    wait (finished[63]);
    print_configs(32, 63);
    wait_drain(100000);

    // the earlier subband keeps its own CORR_SHIFT in selection
    timing_rules = 0;
    send_range(64, 64);
    wait_drain(100000);
    latency = first_result_cycle[64] - tlast_cycle[64];
    selection = latency - accumulation;
    apb_lock();
    write_config(5, 0);
    apb_unlock();
    send_range(65, 65);
    apb_lock();
    commit_at(5, tlast_cycle[65] + accumulation + selection / 2);
    $display("commit 5 written at cycle %0d, record 65 ended at cycle %0d", cycle, tlast_cycle[65]);
    wait_commit_done("commit 5");
    apb_unlock();
    if (first_result_cycle[65] != 0) begin
      note("commit 5 was written after the selection of record 65");
    end
    send_range(66, 66);
    wait_drain(100000);
    $display("record 65 gave its first result at cycle %0d", first_result_cycle[65]);

    // a core reset keeps the committed set, not the edited one
    apb_lock();
    write_config(6, 0);
    apb_unlock();
    send_range(67, 68);
    wait_drain(100000);
    apb_lock();
    wait_commit_done("the transfer after the core reset");
    check_registers_match_shadow();
    apb_unlock();
    send_range(69, 69);
    wait_drain(100000);
    print_configs(64, 69);
    apb_lock();
    final_count_check();
    apb_check(ERROR, 32'h0, "ERROR after the commit run");
    apb_unlock();
  endtask

  // ERROR must hold the bits within 16 pclk cycles of the beat that revealed them
  task automatic wait_error_bound(input logic [2:0] expected, input longint since, input string what);
    logic [31:0] value;
    forever begin
      apb_read(ERROR, value, 0);
      if (value === 32'(expected)) begin
        break;
      end
      if ((value[2:0] & ~expected) != 0 || value[31:3] != 0 || pclk_cycle - since > 16 + 3) begin
        fail($sformatf("%s: ERROR reads %08h %0d pclk cycles after the beat, expected %03b", what, value,
                       pclk_cycle - since, expected));
        break;
      end
    end
    check_irq(expected, what);
  endtask

  task automatic run_errors();
    logic [2:0] causes;
    longint since;
    longint blocked;
    int r;
    bit completed;

    commit_config(0);
    ready_mode = 0;
    apb_lock();

    // single errors at random pclk phases
    for (r = 0; r < 12; r++) begin
      set_enable(3'(random_below(8)));
      repeat (random_below(30)) @(posedge clk_core);
      send_record(r, completed);
      since = pclk_cycle;
      causes = record_causes(r);
      wait_error_bound(causes, since, $sformatf("single error of record %0d", r));
      set_enable(3'(random_below(8)));
      check_irq(causes, "irq after an IRQ_ENABLE write with ERROR set");
      clear_error(3'b000);
      apb_check(ERROR, 32'(causes), "ERROR after a write of zero");
      clear_error(causes);
      apb_check(ERROR, 32'h0, "ERROR after its clear");
      check_irq(3'b000, "irq after the clear");
      wait_drain(20000);
    end

    // two events in consecutive cycles
    set_enable(3'b111);
    send_range(12, 13);
    since = pclk_cycle;
    $display("two bad frames ended %0d cycles apart", tlast_cycle[13] - tlast_cycle[12]);
    wait_error_bound(record_causes(12) | record_causes(13), since, "two events in consecutive cycles");
    clear_error(3'b111);
    send_range(14, 15);
    since = pclk_cycle;
    wait_error_bound(record_causes(14), since, "two events of one cause in consecutive cycles");
    clear_error(3'b111);
    apb_check(ERROR, 32'h0, "ERROR after its clear");
    wait_drain(20000);

    // no false error from a reset alone
    core_reset(20);
    wait_stream_ready(20000);
    repeat (30) @(posedge pclk);
    apb_check(ERROR, 32'h0, "ERROR after a core reset alone");
    check_irq(3'b000, "irq after a core reset alone");
    apb_reset(8);
    apb_check(ERROR, 32'h0, "ERROR after presetn alone");
    check_irq(3'b000, "irq after presetn alone");
    set_enable(3'b111);
    repeat (30) @(posedge pclk);
    apb_check(ERROR, 32'h0, "ERROR after presetn alone");
    check_irq(3'b000, "irq after presetn alone");
    apb_unlock();
    commit_config(0);
    apb_lock();

    // each protocol error in a sustained stream
    gap_percent = 2;
    gap_longest = 3;
    send_range(16, 33);
    wait_drain(200000);
    gap_percent = 0;
    wait_error(3'b111, "ERROR after the protocol errors");
    clear_error(3'b111);

    // core reset at beats 0, 1, 400 and 1023
    for (r = 34; r < 46; r += 3) begin
      send_range(r, r + 2);
      wait_drain(200000);
    end
    wait_error(3'b001, "ERROR after the frames cut by a core reset");
    clear_error(3'b111);
    apb_unlock();

    // one-beat bad subbands against a full result FIFO
    wait_drain(100000);
    ready_mode = 2;
    bad_sent = 0;
    fork
      begin
        for (int s = 46; s < 142; s++) begin
          send_record(s, completed);
          bad_sent++;
        end
      end
    join_none
    blocked = 0;
    while (bad_sent < 96 && blocked < 2000) begin
      @(posedge clk_core);
      if (est_tready === 1'b0) begin
        blocked++;
      end else begin
        blocked = 0;
      end
    end
    if (blocked >= 2000) begin
      $display("result FIFO full: est_tready held low after %0d bad subbands", bad_sent);
    end else begin
      note("all bad subbands were taken without est_tready falling");
    end
    if (res_tvalid !== 1'b1) begin
      fail("res_tvalid is 0 with result beats waiting and res_tready at 0");
    end
    ready_mode = 0;
    wait (bad_sent == 96);
    send_range(142, 143);
    wait_drain(100000);
    apb_lock();
    wait_error(3'b111, "ERROR after the bad subbands");
    clear_error(3'b111);
    apb_unlock();

    // est_tuser changes on the beats before est_tlast
    send_range(144, 147);
    wait_drain(100000);
    apb_lock();
    wait_error(3'b010, "ERROR after est_tuser changes before est_tlast");
    final_count_check();
    apb_unlock();
  endtask

  task automatic run_small();
    ready_mode = 0;
    commit_config(0);
    send_range(0, 14);
    ready_mode = 1;
    ready_percent = 60;
    send_range(15, 19);
    ready_mode = 0;
    wait_drain(100000);
    apb_lock();
    final_count_check();
    apb_check(ERROR, 32'h0, "ERROR after the small subbands");
    apb_unlock();
  endtask

  // presetn for length pclk cycles, then a read of CORR_SHIFT set up in the cycle of the release
  task automatic first_access_after_presetn(input int length);
    logic [31:0] value;
    logic slverr;
    longint release_cycle;
    @(negedge pclk);
    presetn = 1'b0;
    apb_reset_count++;
    repeat (length - 1) @(negedge pclk);
    apb_busy = 1;
    @(negedge pclk);
    presetn = 1'b1;
    release_cycle = pclk_cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = CORR_SHIFT;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (pclk_cycle - release_cycle > 20) begin
        fail("apb_pready stays low after presetn");
        break;
      end
    end
    value = apb_prdata;
    slverr = apb_pslverr;
    apb_busy = 0;
    if (value !== 32'd16 || slverr !== 1'b0) begin
      fail($sformatf("first read of CORR_SHIFT after presetn gave %08h, apb_pslverr %b", value, slverr));
    end
    shadow_defaults();
    last_count_read = 0;
    count_relaxed_until = pclk_cycle + 16;
  endtask

  // the automatic transfer after presetn ends within 8 pclk cycles
  task automatic wait_transfer_after_presetn(input string what);
    logic [31:0] status;
    for (int polls = 0; polls < 200; polls++) begin
      apb_read(STATUS, status, 0);
      if (status[0] === 1'b0) begin
        break;
      end
    end
    if (pclk_cycle - apb_release_pclk > 8 + 2 + 2) begin
      fail($sformatf("%s: COMMIT_PENDING cleared %0d pclk cycles after presetn", what, pclk_cycle - apb_release_pclk));
    end
  endtask

  task automatic after_presetn_checks();
    apb_check(ERROR, 32'h0, "ERROR after presetn");
    apb_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after presetn");
    apb_check(SINR_MIN, 32'h0, "SINR_MIN after presetn");
    apb_check(MAX_PICKS, 32'h8, "MAX_PICKS after presetn");
    apb_check(NOISE_FLOOR + 12'h07C, 32'h0, "NOISE_FLOOR[31] after presetn");
    if (irq !== 1'b0) begin
      fail("irq set after presetn");
    end
  endtask

  // a COMMIT set up from 3 pclk cycles before to 14 after a core reset of 8 cycles falls
  task automatic commit_around_core_reset(input int first);
    int committed;
    int target;
    int r;
    int accepted;
    int refused;
    string outcomes;
    logic [31:0] value;
    logic slverr;
    bit ready_before;
    int resets_before;

    apb_lock();
    wait_commit_done("the transfer before the COMMIT sweep");
    write_config(2, 0);
    commit_write(2);
    wait_commit_done("the commit before the COMMIT sweep");
    committed = 2;
    accepted = 0;
    refused = 0;
    outcomes = "";

    for (int offset = -3; offset <= 14; offset++) begin
      automatic int delay = offset + 3;
      r = first + offset + 3;
      target = (committed == 2) ? 4 : 2;
      write_config(target, 0);
      resets_before = core_reset_count;
      @(posedge pclk);

      // The record is offered during the reset, so its first beat goes in the first cycle in
      // which est_tready is 1 again.
      fork
        begin
          repeat (4) @(negedge pclk);
          core_reset_start(8);
          fork
            send_range(r, r);
          join_none
          wait_stream_ready(20000);
        end
        begin
          repeat (delay) @(negedge pclk);
          apb_access(1'b1, CTRL, 32'h1, value, slverr);
          ready_before = est_tready === 1'b1 && core_reset_count > resets_before && core_rst_n === 1'b1;
          if (slverr === 1'b0) begin
            accepted++;
            required_config[r] = ready_before ? -1 : target;
            committed = target;
          end else if (slverr === 1'b1) begin
            refused++;
            required_config[r] = committed;
          end else begin
            fail($sformatf("apb_pslverr %b on a COMMIT %0d pclk cycles from a core reset", slverr, offset));
          end
          if (ready_before && slverr === 1'b0) begin
            note($sformatf("COMMIT %0d pclk cycles from a core reset accepted after est_tready rose", offset));
          end
          outcomes = {outcomes, $sformatf("%b", slverr)};
        end
      join
      wait (range_busy == 0);

      wait_commit_done($sformatf("a COMMIT %0d pclk cycles from a core reset", offset));
      apb_check(CTRL, 32'h0, $sformatf("CTRL after a COMMIT %0d pclk cycles from a core reset", offset));
      wait_drain(100000);
      if (used_config[r] != required_config[r] && required_config[r] >= 0) begin
        fail($sformatf("record %0d used configuration %0d after a COMMIT %0d pclk cycles from a core reset, expected %0d",
                       r, used_config[r], offset, required_config[r]));
      end
    end
    apb_unlock();
    $display("COMMIT from -3 to 14 pclk cycles around a core reset: apb_pslverr %s, %0d accepted, %0d refused",
             outcomes, accepted, refused);
    print_configs(first, first + 17);
  endtask

  // presetn alone at its minimum length, in mid-traffic and then idle
  task automatic presetn_stream_window(input int first);
    int checks_before;
    logic [31:0] status;

    commit_config(2);
    checks_before = apb_hold_checks;
    required_config[first + 1] = 3;
    required_config[first + 2] = 3;
    fork
      send_range(first, first + 2);
    join_none
    while (!(current_record == first + 1 && current_beat >= 20)) begin
      @(posedge clk_core);
    end
    apb_lock();
    apb_hold_armed = 1;
    first_access_after_presetn(4);
    apb_hold_armed = 0;
    wait_transfer_after_presetn("presetn at its minimum length in mid-traffic");
    apb_read(STATUS, status, 0);
    if (status[0] !== 1'b0 || status[2] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h after the transfer that follows presetn in mid-traffic", status));
    end
    after_presetn_checks();
    apb_unlock();
    wait (range_busy == 0);
    wait_drain(100000);
    if (apb_hold_checks == checks_before) begin
      fail("est_tready was not checked during presetn in mid-traffic");
    end

    // idle, with est_tready at 1 before the reset and the record offered once it has fallen
    commit_config(2);
    wait_stream_ready(20000);
    checks_before = apb_hold_checks;
    required_config[first + 3] = 3;
    apb_lock();
    apb_hold_armed = 1;
    fork
      begin
        wait (apb_hold_edges > APB_HOLD_EDGES);
        send_range(first + 3, first + 3);
      end
    join_none
    first_access_after_presetn(4);
    apb_hold_armed = 0;
    wait_transfer_after_presetn("presetn at its minimum length when idle");
    apb_read(STATUS, status, 0);
    if (status !== 32'h4 && status !== 32'h6) begin
      fail($sformatf("STATUS reads %08h after the transfer that follows presetn", status));
    end
    wait_stream_ready(20);
    after_presetn_checks();
    apb_unlock();
    wait (range_busy == 0);
    wait_drain(100000);
    if (apb_hold_checks - checks_before < 40) begin
      fail($sformatf("est_tready was checked in %0d clk_core cycles of presetn alone", apb_hold_checks - checks_before));
    end
    print_configs(first, first + 3);
  endtask

  task automatic run_resets();
    int r;
    int target;
    int resets_before;
    bit completed;
    logic [31:0] value;
    logic [2:0] seen;

    commit_config(0);
    timing_rules = 1;
    gap_percent = 5;
    gap_longest = 4;
    ready_mode = 1;
    ready_percent = 80;

    // core reset alone in mid-traffic
    fork
      send_range(0, 11);
    join_none
    while (!(current_record == 2 && current_beat >= 20)) begin
      @(posedge clk_core);
    end
    core_reset(8 + random_below(12));
    $display("core reset during the ingest of record 2");
    wait (tlast_cycle[5] > 0);
    repeat (100) @(posedge clk_core);
    core_reset(8 + random_below(12));
    $display("core reset after the end of record 5");
    while (current_record < 8) begin
      @(posedge clk_core);
    end
    ready_mode = 2;
    wait (tlast_cycle[9] > 0);
    repeat (2000) @(posedge clk_core);
    core_reset(8 + random_below(12));
    $display("core reset with results held in the FIFO");
    ready_mode = 1;
    wait (range_busy == 0);
    wait_drain(200000);
    apb_lock();
    final_count_check();
    apb_check(ERROR, 32'h0, "ERROR after core resets alone");
    apb_unlock();

    // presetn alone in mid-traffic
    fork
      send_range(12, 19);
    join_none
    while (current_record < 14) begin
      @(posedge clk_core);
    end
    apb_lock();
    commit_write_cycle[1] = cycle;
    first_access_after_presetn(4 + random_below(6));
    wait_transfer_after_presetn("presetn in mid-traffic");
    after_presetn_checks();
    commit_staged_cycle[1] = cycle;
    apb_unlock();
    wait (range_busy == 0);
    send_range(20, 22);
    wait_drain(200000);
    print_configs(12, 22);

    // minimum lengths, alone and together
    timing_rules = 0;
    monotonic = 0;
    gap_percent = 0;
    ready_mode = 0;
    commit_config(2);
    required_config[23] = 2;
    core_reset_start(8);
    send_range(23, 23);
    wait_drain(100000);

    required_config[24] = 3;
    apb_lock();
    first_access_after_presetn(4);
    wait_transfer_after_presetn("presetn at its minimum length");
    after_presetn_checks();
    apb_unlock();
    send_range(24, 24);
    wait_drain(100000);

    required_config[25] = 3;
    apb_lock();
    write_config(2, 1);
    commit_write(2);
    wait_commit_done("commit before both resets");
    fork
      first_access_after_presetn(4);
      begin
        @(negedge clk_core);
        core_reset(8);
      end
    join
    after_presetn_checks();
    wait_commit_done("both resets");
    apb_unlock();
    wait_stream_ready(20000);
    send_range(25, 25);
    wait_drain(100000);

    // core reset in each cycle of a commit handshake
    apb_lock();
    write_config(2, 1);
    commit_write(2);
    wait_commit_done("commit before the sweep");
    for (int offset = 0; offset < 96; offset++) begin
      automatic int delay = offset;
      r = 26 + offset;
      target = (offset % 2 == 0) ? 4 : 2;
      write_config(target, 0);
      resets_before = core_reset_count;
      commit_write(target);
      fork
        begin
          repeat (delay) @(negedge clk_core);
          core_reset_start(8);
        end
      join_none
      wait (core_reset_count > resets_before && core_rst_n === 1'b1);
      wait_commit_done($sformatf("a core reset %0d cycles into the commit", offset));
      required_config[r] = target;
      send_range(r, r);
      wait_drain(100000);
    end

    // presetn in each pclk cycle of a commit handshake
    for (int offset = 0; offset < 12; offset++) begin
      r = 122 + offset;
      target = (offset % 2 == 0) ? 4 : 2;
      wait_commit_done("the transfer after presetn");
      write_config(target, 1);
      commit_write(target);
      repeat (offset) @(negedge pclk);
      first_access_after_presetn(4);
      wait_commit_done($sformatf("presetn %0d pclk cycles into the commit", offset));
      required_config[r] = 3;
      send_range(r, r);
      wait_drain(100000);
    end

    // resets in each cycle of an error transfer
    set_enable(3'b111);
    for (int offset = 0; offset < 40; offset++) begin
      r = 134 + 2 * offset;
      clear_error(3'b111);
      send_range(r, r);
      if (offset < 32) begin
        repeat (offset) @(negedge clk_core);
        core_reset(8);
      end else begin
        repeat (offset - 32) @(negedge pclk);
        apb_reset(4);
        set_enable(3'b111);
      end
      wait_stream_ready(20000);
      send_range(r + 1, r + 1);
      wait_drain(20000);
      seen = 0;
      for (int polls = 0; polls < 40 && seen[2] !== 1'b1; polls++) begin
        apb_read(ERROR, value, 0);
        seen = value[2:0];
        if (value[31:3] != 0 || value[1] !== 1'b0) begin
          fail($sformatf("ERROR reads %08h after a reset during an error transfer", value));
        end
      end
      if (seen[2] !== 1'b1) begin
        fail($sformatf("the error after a reset %0d steps into an error transfer was not seen", offset));
      end
      check_irq(seen, "irq after an error transfer");
    end
    apb_unlock();
    wait_drain(20000);

    commit_around_core_reset(214);
    presetn_stream_window(232);

    apb_lock();
    final_count_check();
    apb_unlock();
  endtask

  task automatic run_test_mode();
    logic ready_before;
    logic valid_before;

    ready_mode = 2;
    commit_config(0);

    // core reset with a result beat waiting and est_tready at 1
    send_range(0, 1);
    wait_offered(20000, "records 0 and 1 in test_mode");
    wait_stream_ready(20000);
    @(negedge clk_core);
    ready_before = est_tready;
    valid_before = res_tvalid;
    core_rst_n = 1'b0;
    core_reset_count++;
    fork
      core_reset_release(8);
    join_none
    @(posedge clk_core);
    if (ready_before !== 1'b1 || valid_before !== 1'b1) begin
      fail($sformatf("est_tready %b and res_tvalid %b before the core reset, expected both 1", ready_before,
                     valid_before));
    end
    if (est_tready !== 1'b0 || res_tvalid !== 1'b0) begin
      fail("the core reset did not act in its first cycle in test_mode");
    end
    wait (core_rst_n === 1'b1);
    $display("core reset in test_mode with a result beat waiting");
    ready_mode = 0;
    wait_stream_ready(20000);
    send_range(2, 3);
    wait_drain(100000);

    // presetn alone, with a read set up in the cycle of its release
    apb_lock();
    first_access_after_presetn(4);
    wait_transfer_after_presetn("presetn in test_mode");
    after_presetn_checks();
    apb_unlock();
    send_range(4, 5);
    wait_drain(100000);

    // both resets together
    apb_lock();
    fork
      first_access_after_presetn(4);
      begin
        @(negedge clk_core);
        core_reset(8);
      end
    join
    after_presetn_checks();
    wait_commit_done("both resets in test_mode");
    apb_unlock();
    wait_stream_ready(20000);
    send_range(6, 7);
    wait_drain(100000);
    print_configs(0, 7);
    apb_lock();
    final_count_check();
    apb_check(ERROR, 32'h0, "ERROR after the test_mode run");
    apb_unlock();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic slverr;
    logic [31:0] data;
    logic [11:0] address;

    apb_lock();
    repeat (30) @(posedge pclk);

    // reset values
    apb_check(CTRL, 32'h0, "CTRL reset value");
    apb_check(CORR_SHIFT, 32'd16, "CORR_SHIFT reset value");
    apb_check(MAX_PICKS, 32'd8, "MAX_PICKS reset value");
    apb_check(SINR_MIN, 32'h0, "SINR_MIN reset value");
    apb_check(STATUS, 32'h4, "STATUS after the transfer that follows reset");
    apb_check(ERROR, 32'h0, "ERROR reset value");
    apb_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    apb_check(SUBBAND_COUNT, 32'h0, "SUBBAND_COUNT reset value");
    for (int b = 0; b < 32; b++) begin
      apb_check(NOISE_FLOOR + 12'(4 * b), 32'h0, "NOISE_FLOOR reset value");
    end

    // fields, ranges and reserved bits
    for (int v = 0; v < 32; v++) begin
      data = {random_state[31:5], 5'(v)};
      random_state = xorshift32(random_state);
      apb_write(CORR_SHIFT, data, v > 17 ? 1 : 0);
      if (v <= 17) begin
        shadow_shift = 5'(v);
      end
      apb_check(CORR_SHIFT, 32'(shadow_shift), "CORR_SHIFT after a write");
    end
    for (int v = 0; v < 16; v++) begin
      data = {random_state[31:4], 4'(v)};
      random_state = xorshift32(random_state);
      apb_write(MAX_PICKS, data, (v == 0 || v > 8) ? 1 : 0);
      if (v >= 1 && v <= 8) begin
        shadow_picks = 4'(v);
      end
      apb_check(MAX_PICKS, 32'(shadow_picks), "MAX_PICKS after a write");
    end
    for (int n = 0; n < 8; n++) begin
      data = xorshift32(random_state);
      random_state = data;
      apb_write(SINR_MIN, data, 0);
      shadow_sinr = data[21:0];
      apb_check(SINR_MIN, 32'(shadow_sinr), "SINR_MIN after a write");
      apb_write(IRQ_ENABLE, data, 0);
      shadow_enable = data[2:0];
      apb_check(IRQ_ENABLE, 32'(shadow_enable), "IRQ_ENABLE after a write");
    end
    for (int b = 0; b < 32; b++) begin
      data = xorshift32(random_state);
      random_state = data;
      apb_write(NOISE_FLOOR + 12'(4 * b), data, 0);
      shadow_floor[b] = data[23:0];
    end
    check_registers_match_shadow();

    // an unaligned address is unmapped
    for (int low = 1; low < 4; low++) begin
      apb_write(CORR_SHIFT + 12'(low), 32'd9, 1);
      apb_write(NOISE_FLOOR + 12'(low), 32'h123, 1);
      apb_access(1'b0, CORR_SHIFT + 12'(low), 32'h0, value, slverr);
      if (value !== 32'h0 || slverr !== 1'b1) begin
        fail($sformatf("read of unaligned %03h gave %08h, apb_pslverr %b", CORR_SHIFT + 12'(low), value, slverr));
      end
    end
    check_registers_match_shadow();
    apb_write(CORR_SHIFT, 32'd9, 0);
    shadow_shift = 9;

    apb_write(CTRL, 32'hFFFF_FFFE, 0);
    apb_check(CTRL, 32'h0, "CTRL after a write without COMMIT");
    apb_check(STATUS, 32'h4, "STATUS after a write without COMMIT");
    apb_write(STATUS, 32'hFFFF_FFFF, 1);
    apb_write(SUBBAND_COUNT, 32'hFFFF_FFFF, 1);
    apb_check(SUBBAND_COUNT, 32'h0, "SUBBAND_COUNT after a refused write");
    apb_check(STATUS, 32'h4, "STATUS after a refused write");
    apb_write(ERROR, 32'hFFFF_FFFF, 0);
    apb_check(ERROR, 32'h0, "ERROR after a clear of nothing");

    // unmapped offsets
    for (int n = 0; n < 24; n++) begin
      case (n % 3)
        0: address = 12'h020 + 12'(4 * random_below(56));
        1: address = 12'h180 + 12'(4 * random_below(928));
        default: address = 12'h020 + 12'(4 * n);
      endcase
      apb_access(1'b0, address, 32'h0, value, slverr);
      if (value !== 32'h0 || slverr !== 1'b1) begin
        fail($sformatf("read of unmapped %03h gave %08h, apb_pslverr %b", address, value, slverr));
      end
      apb_write(address, 32'hFFFF_FFFF, 1);
    end
    check_registers_match_shadow();

    // during a core reset the automatic transfer stays pending and refuses configuration writes
    @(negedge clk_core);
    core_rst_n = 1'b0;
    core_reset_count++;
    repeat (40) @(posedge pclk);
    apb_check(STATUS, 32'h1, "STATUS during a core reset");
    apb_check(CTRL, 32'h1, "CTRL during a core reset");
    apb_write(CTRL, 32'h1, 1);
    apb_write(CORR_SHIFT, 32'd3, 1);
    apb_write(MAX_PICKS, 32'd2, 1);
    apb_write(SINR_MIN, 32'h1234, 1);
    apb_write(NOISE_FLOOR + 12'h040, 32'h55, 1);
    apb_write(IRQ_ENABLE, 32'h5, 0);
    shadow_enable = 3'h5;
    apb_write(ERROR, 32'h7, 0);
    check_registers_match_shadow();
    apb_check(STATUS, 32'h1, "STATUS during a core reset");
    @(negedge clk_core);
    core_rst_n = 1'b1;
    wait_commit_done("the transfer held by a core reset");
    apb_check(CTRL, 32'h0, "CTRL after the transfer");
    repeat (4) @(posedge pclk);
    apb_check(STATUS, 32'h4, "STATUS after the transfer");

    // a write right after COMMIT is refused
    apb_write(CTRL, 32'h1, 0);
    apb_write(CORR_SHIFT, 32'd4, 1);
    wait_commit_done("a commit");
    check_registers_match_shadow();

    // the committed set in use, and SUBBAND_COUNT
    apb_unlock();
    commit_config(0);
    ready_mode = 0;
    send_range(0, 2);
    wait_drain(50000);
    apb_lock();
    final_count_check();
    apb_check(ERROR, 32'h0, "ERROR after clean traffic");
    check_idle_status("STATUS when idle");
    apb_unlock();
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 200_000;
    if ($test$plusargs("test=workload")) begin
      limit_ns = 300_000;
    end
    if ($test$plusargs("test=commit")) begin
      limit_ns = 700_000;
    end
    if ($test$plusargs("test=resets")) begin
      limit_ns = 400_000;
    end
    #(limit_ns * 1.0);
    $display("BENCH FAIL: watchdog after %0d ns in test %s", limit_ns, test);
    $finish;
  end

  initial begin
    string path;
    longint start_ns;

    failures = 0;
    notes = 0;
    cycle = 0;
    pclk_cycle = 0;
    expect_head = 0;
    expect_tail = 0;
    beat_index = 0;
    timing_rules = 0;
    monotonic = 1;
    config_floor = 0;
    done_count = 0;
    total_done = 0;
    lost_count = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_count = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_reset_count = 0;
    apb_hold_armed = 0;
    apb_hold_window = 0;
    apb_hold_failed = 0;
    apb_hold_edges = 0;
    apb_hold_checks = 0;
    started = 0;
    presenting = 0;
    gap_percent = 0;
    gap_longest = 1;
    ready_mode = 0;
    ready_percent = 100;
    current_record = -1;
    current_beat = 0;
    records_sent = 0;
    apb_locked = 0;
    apb_busy = 0;
    last_count_read = 0;
    count_relaxed_until = 0;
    previous_res_valid = 0;
    previous_res_ready = 0;
    previous_res_data = 0;
    previous_res_last = 0;
    for (int i = 0; i < 16; i++) begin
      count_history[i] = 0;
    end
    busy_frames = 0;
    busy_history = 0;
    staged_pclk = NEVER;
    unstaged_pclk = 0;
    apb_release_pclk = 0;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      first_beat_cycle[r] = 0;
      tlast_cycle[r] = 0;
      first_result_cycle[r] = 0;
      last_result_cycle[r] = 0;
      used_config[r] = -1;
      required_config[r] = -1;
      lost[r] = 0;
      finished[r] = 0;
      record_busy[r] = 0;
    end
    for (int c = 0; c < MAX_CONFIGS; c++) begin
      commit_write_cycle[c] = NEVER;
      commit_staged_cycle[c] = NEVER;
    end
    shadow_defaults();

    core_rst_n = 1'b0;
    presetn = 1'b0;
    est_tvalid = 1'b0;
    est_tdata = '0;
    est_tlast = 1'b0;
    est_tuser = '0;
    res_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    test_mode = (test == "test_mode");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = xorshift32(32'(seed) ^ 32'h5EED_1234);
    stage_cycles = int'(20.0 / period_ns) + 2;
    range_busy = 0;
    bad_sent = 0;
    if (test == "random") begin
      path = $sformatf("tests/cases/bench/random_%0d.hex", seed);
    end else begin
      path = {"tests/cases/bench/", test, ".hex"};
    end
    for (int i = 0; i < CASE_WORDS; i++) begin
      cases[i] = '0;
    end
    $readmemh(path, cases);
    if (cases[0] !== 64'h4253454300000001) begin
      $display("BENCH FAIL: no case file %s for test %s", path, test);
      $finish;
    end
    $display("test %s, seed %0d, clk_core period %.3f ns, %0d records from %s", test, seed, period_ns,
             record_count(), path);

    // power-up reset, at the minimum lengths in the resets and test_mode runs
    if (test == "resets" || test == "test_mode") begin
      fork
        begin
          repeat (8) @(negedge clk_core);
          core_rst_n = 1'b1;
        end
        begin
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
        end
      join
    end else begin
      repeat (5) @(negedge pclk);
      @(negedge clk_core);
      core_rst_n = 1'b1;
      @(negedge pclk);
      presetn = 1'b1;
    end
    started = 1;
    repeat (4) @(posedge pclk);
    start_ns = longint'($time);

    case (test)
      "workload": run_workload();
      "random": run_random();
      "scale": run_scale();
      "commit": run_commit();
      "errors": run_errors();
      "small": run_small();
      "resets": run_resets();
      "test_mode": run_test_mode();
      "registers": run_registers();
      default: fail({"unknown test ", test});
    endcase

    wait_drain(100000);
    $display("%0d subbands sent, %0d completed, %0d dropped by core resets, %0d notes, %0d ns", records_sent,
             total_done, lost_count, notes, longint'($time) - start_ns);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
