# release 1.7, the 1.5 GHz part, and release 1.5 before it: the settings of release 1.3 with release 1.4's clock
# tree cells and skew bound
include $(dir $(DESIGN_CONFIG))config.mk

export PORT_REGISTER_INSET = 1.5
export PRE_GLOBAL_PLACE_TCL = $(BSE_ROOT)/flow/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(BSE_ROOT)/flow/port_release.tcl
export PORT_REGISTER_HOLD = 1

export MEMORY_CLOCK_LEAD = 10
export MEMORY_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Release 1.3's skew bound of 30 ps with these cells gave 36.1 ps of skew but 368.0 ps of insertion at 667 ps, 12 ps
# under the limit and 57 ps later on average than release 1.3, whose mean the chip balances to. The bound of 40 ps
# left 53.6 ps of skew at a mean of 295.9 ps, and 0.17 mW less at full load.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx6f_ASAP7_75t_L -max_skew 40 -max_slew 60 -no_inverters

# the root buffer of each clock next to its port (flow/cts_post.tcl)
export CLOCK_ROOT_REACH = 40
