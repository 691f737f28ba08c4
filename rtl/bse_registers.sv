module bse_registers
  import bse_pkg::*;
(
  input  logic        pclk,
  input  logic        preset,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output bse_config_t cfg_staged,
  output logic        cfg_staged_valid,
  input  logic [2:0]  err_event,
  input  logic        subband_done,
  input  logic        core_busy
);

  localparam bse_config_t CONFIG_RESET = '{
    corr_shift: 5'd16,
    max_picks: 4'd8,
    sinr_min: 22'd0,
    noise_floor: '0
  };

  localparam int HOLDOFF_WIDTH = 7;

  // address decode
  logic       address_aligned;
  logic       select_ctrl;
  logic       select_corr_shift;
  logic       select_max_picks;
  logic       select_sinr_min;
  logic       select_status;
  logic       select_error;
  logic       select_irq_enable;
  logic       select_subband_count;
  logic       select_noise_floor;
  logic       select_mapped;
  logic       select_config;
  logic [4:0] noise_index;

  assign address_aligned = apb_paddr[1:0] == 2'b00;
  assign select_ctrl = address_aligned && apb_paddr[11:2] == 10'h000;
  assign select_corr_shift = address_aligned && apb_paddr[11:2] == 10'h001;
  assign select_max_picks = address_aligned && apb_paddr[11:2] == 10'h002;
  assign select_sinr_min = address_aligned && apb_paddr[11:2] == 10'h003;
  assign select_status = address_aligned && apb_paddr[11:2] == 10'h004;
  assign select_error = address_aligned && apb_paddr[11:2] == 10'h005;
  assign select_irq_enable = address_aligned && apb_paddr[11:2] == 10'h006;
  assign select_subband_count = address_aligned && apb_paddr[11:2] == 10'h007;
  assign select_noise_floor = address_aligned && apb_paddr[11:7] == 5'b00010;
  assign noise_index = apb_paddr[6:2];

  assign select_mapped = select_ctrl
                      || select_corr_shift
                      || select_max_picks
                      || select_sinr_min
                      || select_status
                      || select_error
                      || select_irq_enable
                      || select_subband_count
                      || select_noise_floor;

  assign select_config = select_ctrl
                      || select_corr_shift
                      || select_max_picks
                      || select_sinr_min
                      || select_noise_floor;

  // pclk register state
  bse_config_t editable_config;
  bse_config_t committed_config;
  logic [2:0]  error_bits;
  logic [2:0]  irq_enable;
  logic [31:0] subband_count_mirror;
  logic        commit_pending;
  logic        config_request;
  logic        config_delivered;
  logic        config_reload;
  logic        core_busy_sync;
  logic        config_staged_sync;

  // read data and error, registered in the setup phase
  logic [31:0] decoded_read_data;
  logic        range_error;
  logic        decoded_error;
  logic        response_load;
  logic [31:0] read_data;
  logic        slave_error;

  always_comb begin
    decoded_read_data = '0;
    if (select_ctrl) begin
      decoded_read_data[0] = commit_pending;
    end
    if (select_corr_shift) begin
      decoded_read_data[4:0] = editable_config.corr_shift;
    end
    if (select_max_picks) begin
      decoded_read_data[3:0] = editable_config.max_picks;
    end
    if (select_sinr_min) begin
      decoded_read_data[21:0] = editable_config.sinr_min;
    end
    if (select_status) begin
      decoded_read_data[2:0] = {config_staged_sync, core_busy_sync, commit_pending};
    end
    if (select_error) begin
      decoded_read_data[2:0] = error_bits;
    end
    if (select_irq_enable) begin
      decoded_read_data[2:0] = irq_enable;
    end
    if (select_subband_count) begin
      decoded_read_data = subband_count_mirror;
    end
    if (select_noise_floor) begin
      decoded_read_data[23:0] = editable_config.noise_floor[noise_index];
    end
  end

  assign range_error = (select_corr_shift && apb_pwdata[4:0] > 5'd17)
                    || (select_max_picks && (apb_pwdata[3:0] == 4'd0 || apb_pwdata[3:0] > 4'd8));

  assign decoded_error = !select_mapped
                      || (apb_pwrite && (select_status || select_subband_count || range_error))
                      || (apb_pwrite && select_config && commit_pending);

  // A transfer still waiting in its access phase (only while preset is applied) reloads the
  // response every cycle, so an access that completes in the first cycle after the reset
  // returns the reset state.
  assign response_load = apb_psel && !(apb_penable && apb_pready);

  always_ff @(posedge pclk) begin
    if (response_load) begin
      read_data <= decoded_read_data;
      slave_error <= decoded_error;
    end
    else if (preset) begin
      read_data <= '0;
      slave_error <= 1'b0;
    end
  end

  assign apb_pready = !preset;
  assign apb_prdata = read_data;
  assign apb_pslverr = slave_error;

  // write strobes
  logic        apb_setup;
  logic        write_accept;
  logic        commit_accept;
  logic [31:0] noise_floor_write;
  logic [2:0]  error_clear;
  logic [2:0]  irq_enable_next;

  assign apb_setup = apb_psel && !apb_penable;
  assign write_accept = apb_psel && apb_penable && apb_pready && apb_pwrite && !slave_error;
  assign commit_accept = write_accept && select_ctrl && apb_pwdata[0];

  always_comb begin
    for (int beam = 0; beam < NUM_BEAMS; beam++) begin
      noise_floor_write[beam] = write_accept && select_noise_floor && noise_index == 5'(beam);
    end
  end

  assign error_clear = (write_accept && select_error) ? apb_pwdata[2:0] : 3'b000;
  assign irq_enable_next = (write_accept && select_irq_enable) ? apb_pwdata[2:0] : irq_enable;

  // editable registers, behind a clock gate that opens for a configuration write and in reset
  logic editable_enable;
  logic editable_clock;

  assign editable_enable = preset
                        || (write_accept && select_corr_shift)
                        || (write_accept && select_max_picks)
                        || (write_accept && select_sinr_min)
                        || (write_accept && select_noise_floor);

  bse_clock_gate u_editable_gate (
    .clk     (pclk),
    .en      (editable_enable),
    .test_en (test_en),
    .gclk    (editable_clock)
  );

  always_ff @(posedge editable_clock) begin
    if (preset) begin
      editable_config <= CONFIG_RESET;
    end
    else begin
      if (write_accept && select_corr_shift) begin
        editable_config.corr_shift <= apb_pwdata[4:0];
      end
      if (write_accept && select_max_picks) begin
        editable_config.max_picks <= apb_pwdata[3:0];
      end
      if (write_accept && select_sinr_min) begin
        editable_config.sinr_min <= apb_pwdata[21:0];
      end
      for (int beam = 0; beam < NUM_BEAMS; beam++) begin
        if (noise_floor_write[beam]) begin
          editable_config.noise_floor[beam] <= apb_pwdata[23:0];
        end
      end
    end
  end

  // configuration transfer, pclk side
  logic config_acknowledge_sync;
  logic automatic_start;
  logic committed_load;

  // Restart without software when the core reports no staged set. It is held off in the
  // setup phase so that the pending state sampled for pslverr stays valid until the access.
  assign automatic_start = !config_staged_sync && !apb_setup;

  // A core reset, seen here as core_hold_sync, ends any handshake in flight: the request and
  // the delivered flag return to 0 and the transfer is pending, so the committed set is copied
  // again once clk_core is ready. The pending flag rises outside the setup phase only, as for
  // the automatic start, and a COMMIT accepted in the window still reloads the committed copy.
  logic core_hold_sync;

  always_ff @(posedge pclk) begin
    if (preset) begin
      commit_pending <= 1'b1;
      config_request <= 1'b0;
      config_delivered <= 1'b0;
      config_reload <= 1'b0;
    end
    else if (core_hold_sync) begin
      config_request <= 1'b0;
      config_delivered <= 1'b0;
      if (commit_accept || !apb_setup) begin
        commit_pending <= 1'b1;
      end
      if (commit_accept) begin
        config_reload <= 1'b1;
      end
    end
    else if (!commit_pending) begin
      if (commit_accept || automatic_start) begin
        commit_pending <= 1'b1;
      end
      if (commit_accept) begin
        config_reload <= 1'b1;
      end
    end
    else if (config_request) begin
      if (config_acknowledge_sync) begin
        config_request <= 1'b0;
        config_delivered <= 1'b1;
      end
    end
    else if (!config_acknowledge_sync) begin
      if (config_delivered) begin
        commit_pending <= 1'b0;
        config_delivered <= 1'b0;
      end
      else begin
        config_request <= 1'b1;
        config_reload <= 1'b0;
      end
    end
  end

  // The committed copy has no reset. It follows the editable registers while preset is applied,
  // so it holds their reset values from the second cycle of the reset. Loaded only at the first
  // transfer after the reset, it took an unknown reload flag from a core not yet reset.
  assign committed_load = preset
                       || !core_hold_sync
                       && commit_pending
                       && !config_request
                       && !config_delivered
                       && !config_acknowledge_sync
                       && config_reload;

  // the committed copy is clocked only in the cycle that loads it
  logic committed_clock;

  bse_clock_gate u_committed_gate (
    .clk     (pclk),
    .en      (committed_load),
    .test_en (test_en),
    .gclk    (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    if (committed_load) begin
      committed_config <= editable_config;
    end
  end

  // error bits and interrupt
  logic       error_request_sync;
  logic       error_acknowledge;
  logic [2:0] error_vector;
  logic       error_take;
  logic [2:0] error_set;
  logic [2:0] error_next;

  assign error_take = error_request_sync && !error_acknowledge && !core_hold_sync;
  assign error_set = error_take ? error_vector : 3'b000;
  assign error_next = (error_bits & ~error_clear) | error_set;

  always_ff @(posedge pclk) begin
    if (preset || core_hold_sync) begin
      error_acknowledge <= 1'b0;
    end
    else if (error_take) begin
      error_acknowledge <= 1'b1;
    end
    else if (!error_request_sync) begin
      error_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      error_bits <= 3'b000;
      irq_enable <= 3'b000;
      irq <= 1'b0;
    end
    else begin
      error_bits <= error_next;
      irq_enable <= irq_enable_next;
      irq <= |(error_next & irq_enable_next);
    end
  end

  // subband count mirror
  logic        count_request_sync;
  logic        count_acknowledge;
  logic [31:0] count_snapshot;
  logic        count_take;

  assign count_take = count_request_sync && !count_acknowledge && !core_hold_sync;

  always_ff @(posedge pclk) begin
    if (preset || core_hold_sync) begin
      count_acknowledge <= 1'b0;
    end
    else if (count_take) begin
      count_acknowledge <= 1'b1;
    end
    else if (!count_request_sync) begin
      count_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      subband_count_mirror <= '0;
    end
    else if (count_take) begin
      subband_count_mirror <= count_snapshot;
    end
  end

  // crossings into pclk
  logic config_acknowledge;
  logic error_request;
  logic count_request;

  bse_sync u_config_acknowledge_sync (
    .clk(pclk),
    .rst(preset),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  bse_sync u_error_request_sync (
    .clk(pclk),
    .rst(preset),
    .d(error_request),
    .q(error_request_sync)
  );

  bse_sync u_count_request_sync (
    .clk(pclk),
    .rst(preset),
    .d(count_request),
    .q(count_request_sync)
  );

  logic core_hold;

  bse_sync u_core_hold_sync (
    .clk(pclk),
    .rst(preset),
    .d(core_hold),
    .q(core_hold_sync)
  );

  bse_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(pclk),
    .rst(preset),
    .d({cfg_staged_valid, core_busy}),
    .q({config_staged_sync, core_busy_sync})
  );

  // crossings into clk_core
  logic config_request_sync;
  logic error_acknowledge_sync;
  logic count_acknowledge_sync;

  bse_sync u_config_request_sync (
    .clk(clk),
    .rst(rst),
    .d(config_request),
    .q(config_request_sync)
  );

  bse_sync u_error_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d(error_acknowledge),
    .q(error_acknowledge_sync)
  );

  bse_sync u_count_acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d(count_acknowledge),
    .q(count_acknowledge_sync)
  );

  // A pclk reset, seen here as apb_hold, ends the clk_core side of every handshake and drops
  // the staged set, so that clk_core takes no request, acknowledge or data that pclk held
  // before its reset, and est_tready stays low until the reset configuration is staged.
  logic apb_hold;

  bse_sync u_apb_hold_sync (
    .clk(clk),
    .rst(rst),
    .d(preset),
    .q(apb_hold)
  );

  // configuration transfer, clk_core side. The copy waits for the hold-off below, so that a
  // core reset that ends before presetn has cleared the pclk request (both resets asserted
  // together at power-up) never takes a request that pclk did not make.
  logic config_copy;
  logic handshake_ready;

  assign config_copy = handshake_ready && config_request_sync && !config_acknowledge;

  always_ff @(posedge clk) begin
    if (rst || apb_hold) begin
      config_acknowledge <= 1'b0;
      cfg_staged_valid <= 1'b0;
    end
    else if (config_copy) begin
      config_acknowledge <= 1'b1;
      cfg_staged_valid <= 1'b1;
    end
    else if (!config_request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  // committed_config crosses as held data. It is loaded only while the request is low and
  // the acknowledge has been seen low, and is sampled here only under the synchronised request.
  always_ff @(posedge clk) begin
    if (config_copy) begin
      cfg_staged <= committed_config;
    end
  end

  // After a core reset the pclk side may still act on the last request for up to three pclk
  // cycles. New error and count requests, and the configuration copy, wait 127 clk_core cycles
  // (90 ns) so that the held vectors never change while pclk can still sample them, and so
  // that pclk has seen core_hold and dropped any request from before the reset.
  logic [HOLDOFF_WIDTH-1:0] holdoff;

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= '1;
    end
    else if (holdoff != '0) begin
      holdoff <= holdoff - 1'b1;
    end
  end

  assign handshake_ready = !rst && !apb_hold && holdoff == '0;

  // core_hold tells pclk that clk_core is in reset or in the wait after it. It is high for at
  // least the 8 cycles of the shortest core reset and the 127 of the wait (96 ns), so that the
  // pclk side sees it for several pclk cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_hold <= 1'b1;
    end
    else begin
      core_hold <= holdoff != '0;
    end
  end

  // error events
  logic [2:0] error_pending;
  logic [2:0] error_collected;
  logic       error_launch;

  assign error_collected = error_pending | err_event;
  assign error_launch = handshake_ready
                     && !error_request
                     && !error_acknowledge_sync
                     && error_collected != 3'b000;

  always_ff @(posedge clk) begin
    if (rst || apb_hold) begin
      error_pending <= 3'b000;
      error_request <= 1'b0;
    end
    else if (error_launch) begin
      error_pending <= 3'b000;
      error_request <= 1'b1;
    end
    else begin
      error_pending <= error_collected;
      if (error_acknowledge_sync) begin
        error_request <= 1'b0;
      end
    end
  end

  // error_vector crosses as held data, sampled in pclk only under the synchronised request
  always_ff @(posedge clk) begin
    if (error_launch) begin
      error_vector <= error_collected;
    end
  end

  // subband counter
  logic [31:0] subband_count;
  logic        count_launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      subband_count <= '0;
    end
    else if (subband_done) begin
      subband_count <= subband_count + 1'b1;
    end
  end

  assign count_launch = handshake_ready && !count_request && !count_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst || apb_hold) begin
      count_request <= 1'b0;
    end
    else if (count_launch) begin
      count_request <= 1'b1;
    end
    else if (count_acknowledge_sync) begin
      count_request <= 1'b0;
    end
  end

  // count_snapshot crosses as held data, sampled in pclk only under the synchronised request
  always_ff @(posedge clk) begin
    if (count_launch) begin
      count_snapshot <= subband_count;
    end
  end

endmodule
