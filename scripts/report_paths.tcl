set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# slow corner alone, as sign-off times setup
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if { [info exists ::env(SPEF_FILE)] } {
  read_spef $::env(SPEF_FILE)
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# the worst setup paths, one an endpoint: clocks at both ends, logic, pin-box wire length and threshold voltage
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set count 20
if { [info exists ::env(PATH_COUNT)] } {
  set count $::env(PATH_COUNT)
}
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-46s %-46s %6s %6s %6s %6s %5s %6s %s" start end slack launch capture skew cells wire_um "vt L/R/SL"]
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 }}}} $paths] 0 [expr { $count - 1 }]]
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  if { [get_property $start_pin is_port] } {
    continue
  }
  set start_inst [get_property $start_pin instance]
  set launch [get_property [get_pins [get_full_name $start_inst]/CLK] arrival_max_rise]
  set capture [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
  set cells {}
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_property $pin instance]
    if { [get_property $pin direction] == "output" } {
      lappend cells [get_property $inst ref_name]
      set iterm [$block findITerm [get_full_name $pin]]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  set vt [dict create L 0 R 0 SL 0]
  foreach cell [lrange $cells 1 end] {
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavor] } {
      dict incr vt $flavor
    }
  }
  set wire 0.0
  foreach net $nets {
    set box [$net getTermBBox]
    set wire [expr { $wire + double([$box dx] + [$box dy]) / $micron }]
  }
  puts $report [format "%-46s %-46s %6.1f %6.1f %6.1f %6.1f %5d %6.1f %d/%d/%d" \
    [string range [get_full_name $start_inst] 0 45] [string range [get_full_name $end_pin] 0 45] \
    [get_property $path slack] $launch $capture [expr { $capture - $launch }] [expr { [llength $cells] - 1 }] $wire \
    [dict get $vt L] [dict get $vt R] [dict get $vt SL]]
}
close $report
puts [exec cat $::env(REPORT_FILE)]
