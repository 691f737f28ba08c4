foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)

# an unrouted layout, at placement, clock tree or global route, takes wires estimated from the placement, with
# clock nets on M5 as the flow's timing takes them
if { [info exists ::env(POWER_WIRES)] && $::env(POWER_WIRES) == "estimate" } {
    foreach liberty $::env(POWER_LIBERTY_FILES) {
        read_liberty $liberty
    }
    source $::env(POWER_PLATFORM)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(POWER_SPEF_FILE)
    exit
}

# typical corner of the extraction rules
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
write_spef $::env(POWER_SPEF_FILE)
