# memory clock pins are hung on the register tree by the hooks, and timing is repaired there once the port budgets follow the tree
export PRE_CTS_TCL = $(BSE_ROOT)/flow/cts_pre.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -max_skew 40 -max_slew 60 -no_inverters
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BSE_ROOT)/flow/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
# the lane and store paths repaired to 20 ps above the period, so that a change elsewhere in the netlist does not take
# them to zero
export SETUP_SLACK_MARGIN = 20
