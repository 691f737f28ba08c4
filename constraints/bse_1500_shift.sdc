# units: ps, fF

# the 1.5 GHz grade: clk_core at 667 ps, every port budget in absolute time as in the 1.41 GHz part
set core_period 667

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode takes each synchronised reset straight from its port
set_case_analysis 1 [get_ports test_mode]
# the resets stay inactive while the chains shift
set_case_analysis 1 [get_ports core_rst_n]
# the resets stay inactive while the chains shift
set_case_analysis 1 [get_ports presetn]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view alone, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# scan chains: seven in clk_core, the last in pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# functional ports, held by the tester during shift
set core_inputs [get_ports {est_tvalid est_tdata[*] est_tlast est_tuser[*] res_tready}]
set core_outputs [get_ports {est_tready res_tvalid res_tdata[*] res_tlast}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# crossings between clk_core and pclk
# Each crossing is bounded to one clk_core period, the shorter clock, and has no hold check,
# because the two clocks are asynchronous and the receiving register is a synchroniser or
# loads under a synchronised request.

# configuration request, pclk into a two-flop synchroniser in clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.config_request*] -to [get_pins u_registers.u_config_request_sync.meta_q*/D]
# configuration request: asynchronous, no hold relation
set_false_path -hold -from [get_cells u_registers.config_request*] -to [get_pins u_registers.u_config_request_sync.meta_q*/D]

# configuration set, held in pclk while clk_core loads it under the synchronised request
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.committed_config*] -to [get_pins {u_registers.cfg_staged[*/D}]
# configuration set: held data, no hold relation
set_false_path -hold -from [get_cells u_registers.committed_config*] -to [get_pins {u_registers.cfg_staged[*/D}]

# configuration acknowledge, clk_core into a two-flop synchroniser in pclk
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.config_acknowledge*] -to [get_pins u_registers.u_config_acknowledge_sync.meta_q*/D]
# configuration acknowledge: asynchronous, no hold relation
set_false_path -hold -from [get_cells u_registers.config_acknowledge*] -to [get_pins u_registers.u_config_acknowledge_sync.meta_q*/D]

# staged flag and core busy, clk_core into a two-flop synchroniser in pclk
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_registers.cfg_staged_valid* u_store.core_busy*}] -to [get_pins u_registers.u_status_sync.meta_q*/D]
# staged flag and core busy: asynchronous, no hold relation
set_false_path -hold -from [get_cells {u_registers.cfg_staged_valid* u_store.core_busy*}] -to [get_pins u_registers.u_status_sync.meta_q*/D]

# error request, clk_core into a two-flop synchroniser in pclk
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.error_request*] -to [get_pins u_registers.u_error_request_sync.meta_q*/D]
# error request: asynchronous, no hold relation
set_false_path -hold -from [get_cells u_registers.error_request*] -to [get_pins u_registers.u_error_request_sync.meta_q*/D]

# error vector, held in clk_core while pclk takes it under the synchronised request
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.error_vector*] -to [get_pins {u_registers.error_bits*/D u_registers.irq$*/D}]
# error vector: held data, no hold relation
set_false_path -hold -from [get_cells u_registers.error_vector*] -to [get_pins {u_registers.error_bits*/D u_registers.irq$*/D}]

# error acknowledge, pclk into a two-flop synchroniser in clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.error_acknowledge*] -to [get_pins u_registers.u_error_acknowledge_sync.meta_q*/D]
# error acknowledge: asynchronous, no hold relation
set_false_path -hold -from [get_cells u_registers.error_acknowledge*] -to [get_pins u_registers.u_error_acknowledge_sync.meta_q*/D]

# count request, clk_core into a two-flop synchroniser in pclk
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.count_request*] -to [get_pins u_registers.u_count_request_sync.meta_q*/D]
# count request: asynchronous, no hold relation
set_false_path -hold -from [get_cells u_registers.count_request*] -to [get_pins u_registers.u_count_request_sync.meta_q*/D]

# count snapshot, held in clk_core while pclk takes it under the synchronised request
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.count_snapshot*] -to [get_pins u_registers.subband_count_mirror*/D]
# count snapshot: held data, no hold relation
set_false_path -hold -from [get_cells u_registers.count_snapshot*] -to [get_pins u_registers.subband_count_mirror*/D]

# core hold, clk_core into a two-flop synchroniser in pclk
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.core_hold*] -to [get_pins u_registers.u_core_hold_sync.meta_q*/D]
# core hold: asynchronous, no hold relation
set_false_path -hold -from [get_cells u_registers.core_hold*] -to [get_pins u_registers.u_core_hold_sync.meta_q*/D]

# The synchronised APB reset needs no bound here: test_mode takes it from presetn, which case
# analysis holds, so it has no path into its clk_core synchroniser.

# count acknowledge, pclk into a two-flop synchroniser in clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_registers.count_acknowledge*] -to [get_pins u_registers.u_count_acknowledge_sync.meta_q*/D]
# count acknowledge: asynchronous, no hold relation
set_false_path -hold -from [get_cells u_registers.count_acknowledge*] -to [get_pins u_registers.u_count_acknowledge_sync.meta_q*/D]
