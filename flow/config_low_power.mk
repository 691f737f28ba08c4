# release 1.6, the 1.41 GHz part, and release 1.4 before it: the settings of release 1.3, with its stream port
# registers held at their pins and its memory clocks chosen by arrival
include $(dir $(DESIGN_CONFIG))config.mk

export PORT_REGISTER_INSET = 1.5
export PRE_GLOBAL_PLACE_TCL = $(BSE_ROOT)/flow/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(BSE_ROOT)/flow/port_release.tcl

# The port registers stay held after global placement too. Released to the legaliser, u_ingest.gate_en_q ended
# 21.2 um from est_tvalid in run lp-3, whose port now meets eight registers.
export PORT_REGISTER_HOLD = 1

export MEMORY_CLOCK_LEAD = 10
export MEMORY_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# The tree builder puts a cell of the root type below each clock gate that it balances. With BUFx24 there, 709 of
# them drove seven registers each, and the leaf cells took 2.9 mW of 13.3 at full load. BUFx6f at the root, smaller
# leaves and the skew bound of release 1.2 took the tree from 4.8 to 3.3 mW. BUFx4 at the root saved 0.15 mW more but
# left 59 ps of skew after routing.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx6f_ASAP7_75t_L -max_skew 40 -max_slew 60 -no_inverters
