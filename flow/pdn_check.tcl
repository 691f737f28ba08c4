# both supplies must be one connected grid before placement starts
source $::env(BSE_ROOT)/flow/layer_rc.tcl
check_power_grid -net VDD
check_power_grid -net VSS
