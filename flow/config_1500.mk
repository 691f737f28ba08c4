# the 1.5 GHz grade: the settings of the 1.41 GHz part, with the stream port registers held at their pins
# through global placement
include $(dir $(DESIGN_CONFIG))config.mk

export PORT_REGISTER_INSET = 1.5
export PRE_GLOBAL_PLACE_TCL = $(BSE_ROOT)/flow/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(BSE_ROOT)/flow/port_release.tcl

# memory clocks a little ahead of their channel registers, chosen by arrival, since one level above a leaf buffer can
# lie far up the tree
export MEMORY_CLOCK_LEAD = 10
export MEMORY_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# A skew bound of 40 ps left 54 ps between registers behind the inferred gates and 58 ps with the memories; 30 ps
# costs about 20 ps of insertion and leaves room under both limits.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -max_skew 30 -max_slew 60 -no_inverters
