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
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set summary [open $::env(ECO_REPORT) w]

proc limit_violations { } {
  set count 0
  foreach kind {slew capacitance fanout} {
    incr count [sta::max_${kind}_violation_count]
  }
  return $count
}

proc note_timing { summary label } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_total [sta::total_negative_slack -max]
  set hold_total [sta::total_negative_slack -min]
  set limits [limit_violations]
  set line [format "%-8s setup WNS %7.1f TNS %8.1f  hold WNS %7.1f TNS %8.1f  slew/cap/fanout violations %d" \
    $label $setup $setup_total $hold $hold_total $limits]
  puts $line
  puts $summary $line
  return [list $setup $hold $limits]
}

# timing on the extracted routes
extract_parasitics -for_timing -ext_model_file $rules
lassign [note_timing $summary before] setup hold limits

set round 0
set forced [expr { [info exists ::env(ECO_FORCE)] && $::env(ECO_FORCE) }]
while { $round < $::env(ECO_ROUNDS) && ($setup < 0 || $hold < 0 || $limits > 0 || $forced) } {
  incr round
  set forced 0

  # cells as they stand, to find what the repair changed
  set before [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }

  remove_fillers
  global_route -start_incremental
  if { $limits > 0 } {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

  # only new and resized cells move in legalisation
  set changed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }

  # wires of every net at a changed cell are routed again
  set nets [dict create]
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set line "round $round: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
  puts $line
  puts $summary $line
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_parasitics -for_timing -ext_model_file $rules
  lassign [note_timing $summary "round $round"] setup hold limits
}
if { $round == 0 } {
  puts $summary "no round: nothing to repair"
}

close $summary

# worst ends left, by corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $::env(ECO_REPORT)
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $::env(ECO_REPORT)
}

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)
