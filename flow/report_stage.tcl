set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
read_db $::env(ODB_FILE)
# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# wires: estimated from the placement, or extracted from the routed metal
if { $::env(ROUTED) } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# setup and hold, worst of both corners, then the worst end of each corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format summary
  report_checks -path_delay min -corner $corner -group_path_count 1 -format summary
}

# hold into the memories at the fast corner
set memory_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && name != clk"]
set failing 0
set worst ""
foreach pin $memory_inputs {
  set slack [get_property $pin slack_min]
  if { $slack == "INF" || $slack == "" } {
    continue
  }
  if { $worst == "" || $slack < $worst } {
    set worst $slack
  }
  if { $slack < 0 } {
    incr failing
  }
}
puts [format "memory inputs %d, worst hold slack %.1f, failing %d" [llength $memory_inputs] $worst $failing]
report_checks -path_delay min -corner fast -to $memory_inputs -group_path_count 2 -digits 1

# worst paths
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# limits and area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
