# one corner a session, so that each timing view has only its own corner's delays
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set code $::env(VIEW_CORNER)
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  foreach {group date} $dates {
    set name $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib
    if { [file exists $name.gz] } {
      set name $name.gz
    }
    read_liberty $name
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(ODB_FILE)

# the views are timed with the built tree and without the drivers at the inputs, whose delay
# the integrating level adds itself
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name bse_$code -cell_name bse $::env(VIEW_DIR)/bse_$code.lib

if { $code == "SS" } {
  write_spef $::env(VIEW_DIR)/bse.spef
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/bse.lef
  write_verilog $::env(VIEW_DIR)/bse.v
}
