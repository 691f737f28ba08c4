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
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(ECO_REPORT) w]

proc note { summary line } {
  puts $line
  puts $summary $line
}

proc note_timing { summary label } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits 0
  foreach kind {slew capacitance fanout} {
    incr limits [sta::max_${kind}_violation_count]
  }
  note $summary [format "%-10s setup WNS %7.1f TNS %8.1f  hold WNS %7.1f TNS %8.1f  slew/cap/fanout violations %d" \
    $label $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min] $limits]
  list $setup $hold $limits
}

proc box_center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc db_inst { pin } {
  [ord::get_db_block] findInst [get_full_name [get_property $pin instance]]
}

# pins of a path from its start point to its end, without the clock network ahead of a register
proc path_data_pins { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins $pin
    if { [get_full_name $pin] == $start } {
      break
    }
  }
  lreverse $pins
}

proc is_buffer { inst } {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc terms_center { terms } {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [box_center [[$term getInst] getBBox]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  list [expr { $sum_x / [llength $terms] }] [expr { $sum_y / [llength $terms] }]
}

proc nearest_leaf_buffer { root x y } {
  set best ""
  set best_distance ""
  foreach net [[ord::get_db_block] getNets] {
    if { ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> net_root] || $net_root != $root } {
      continue
    }
    set driver [[output_term_of_net $net] getInst]
    lassign [box_center [$driver getBBox]] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best_distance == "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  return $best
}

proc compare_y { a b } {
  expr { [lindex [box_center [[$a getInst] getBBox]] 1] - [lindex [box_center [[$b getInst] getBBox]] 1] }
}

proc place_at { inst x y } {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr { int($x - $width / 2) }] [expr { int($y - $height / 2) }]
  $inst setPlacementStatus PLACED
}

proc output_term_of_net { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

proc output_term { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

extract_parasitics -for_timing -ext_model_file $rules
note_timing $summary before

# fill is taken out for the edits and put back after routing
remove_fillers
global_route -start_incremental

set changed [dict create]
set rerouted [dict create]
proc mark_nets { inst } {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set ::rerouted [$net getName] $net
    }
  }
}

# the RTL patch of release 1.1: the core reset acts one stage after its synchroniser, and est_tready and res_tvalid
# take their masks from copies of that stage. Its gate is a copy of the synchroniser's bypass gate, with the new
# stage in place of the synchroniser's last stage.
proc connect_like { copy original from_net to_net } {
  foreach term [$original getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || [$net isSpecial] || [$term isOutputSignal] } {
      continue
    }
    set copy_term [$copy findITerm [[$term getMTerm] getName]]
    $copy_term connect [expr { $net == $from_net ? $to_net : $net }]
  }
}

proc add_stage { name hold data_net } {
  set block [ord::get_db_block]
  set stage [odb::dbInst_create $block [$hold getMaster] $name]
  foreach pin {CLK SE} {
    [$stage findITerm $pin] connect [[$hold findITerm $pin] getNet]
  }
  [$stage findITerm D] connect $data_net
  [$stage findITerm SI] connect $data_net
  [$stage findITerm QN] connect [odb::dbNet_create $block "${name}_n"]
  $stage setLocation {*}[$hold getLocation]
  $stage setPlacementStatus PLACED
  return $stage
}

proc add_bypass { name bypass hold_net stage } {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$bypass getMaster] $name]
  connect_like $copy $bypass $hold_net [[$stage findITerm QN] getNet]
  set output [odb::dbNet_create $block "${name}_out"]
  [$copy findITerm Y] connect $output
  $copy setLocation {*}[$bypass getLocation]
  $copy setPlacementStatus PLACED
  return $copy
}

set reset_hold [$block findInst [get_full_name [get_cells u_core_reset.hold_q*]]]
set hold_net [[$reset_hold findITerm QN] getNet]
set bypass ""
foreach term [$hold_net getITerms] {
  set inst [$term getInst]
  if { ![$term isOutputSignal] && ![[$inst getMaster] isSequential] && ![is_buffer $inst] } {
    set bypass $inst
  }
}
set synchronised [[$bypass findITerm Y] getNet]

# the mask gate of each port: the first gate behind it that is not a buffer, and its pin on the reset
set masks [dict create]
set pin_sides [dict create]
foreach name {est_tready res_tvalid} {
  set net [[$block findBTerm $name] getNet]
  set gate [[output_term_of_net $net] getInst]
  set pin_side ""
  while { [is_buffer $gate] } {
    set pin_side [$gate findITerm A]
    set gate [[output_term_of_net [$pin_side getNet]] getInst]
  }
  if { $pin_side == "" } {
    note $summary "$name: no buffer between the mask and the pin"
    exit 1
  }
  dict set pin_sides $name $pin_side
  foreach term [$gate getITerms] {
    if { [$term isOutputSignal] || [$term getNet] == "NULL" || [[$term getNet] isSpecial] } {
      continue
    }
    set source [$term getNet]
    while { [output_term_of_net $source] != "" && [is_buffer [[output_term_of_net $source] getInst]] } {
      set source [[[output_term_of_net $source] getInst] findITerm A]
      set source [$source getNet]
    }
    if { $source == $synchronised } {
      dict set masks $name $term
    }
  }
  if { ![dict exists $masks $name] } {
    note $summary "$name: no reset mask found"
    exit 1
  }
}

# the new stage takes the synchronised reset, and the core's reset tree moves to its gate
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_INVERTER)] "[$bypass getName]_sync"]
set stage_data [odb::dbNet_create $block "[$bypass getName]_sync_out"]
set core_stage [add_stage $::env(ECO_CORE_STAGE) $reset_hold $stage_data]
set core_bypass [add_bypass "[$bypass getName]_stage" $bypass $hold_net $core_stage]
foreach term [$synchronised getITerms] {
  if { ![$term isOutputSignal] } {
    $term disconnect
    $term connect [[$core_bypass findITerm Y] getNet]
  }
}
[$inverter findITerm A] connect $synchronised
[$inverter findITerm Y] connect $stage_data
$inverter setLocation {*}[$bypass getLocation]
$inverter setPlacementStatus PLACED
set functional [list $inverter $core_stage $core_bypass]

# each port's copy of the stage and its own gate drive a copy of the mask, which drives the pin alone; the unit's
# own logic keeps the mask on the core reset
foreach {name stage_name} $::env(ECO_PORT_STAGES) {
  set stage [add_stage $stage_name $reset_hold $stage_data]
  set port_bypass [add_bypass "[$bypass getName]_$name" $bypass $hold_net $stage]
  set term [dict get $masks $name]
  set mask [$term getInst]
  set mask_copy [odb::dbInst_create $block [$mask getMaster] "[$mask getName]_$name"]
  connect_like $mask_copy $mask [$term getNet] [[$port_bypass findITerm Y] getNet]
  set mask_net [odb::dbNet_create $block "[$mask getName]_${name}_out"]
  [$mask_copy findITerm Y] connect $mask_net
  $mask_copy setLocation {*}[$mask getLocation]
  $mask_copy setPlacementStatus PLACED
  set pin_side [dict get $pin_sides $name]
  $pin_side disconnect
  $pin_side connect $mask_net
  lappend functional $stage $port_bypass $mask_copy
  note $summary "$name: [$mask_copy getName] masks the pin with $stage_name"
}
foreach inst $functional {
  mark_nets $inst
  dict set changed [$inst getName] $inst
}
note $summary "reset stage: [llength $functional] cells added"

# port paths in func mode, with the test inputs held
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set core [$block getCoreArea]
set inset [expr { int($::env(ECO_PORT_INSET) * $dbu) }]
set move_threshold [expr { $::env(ECO_MOVE_THRESHOLD) * $dbu }]

# the pin of every stream port, moved inside the core by the inset
set pin_target [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(est|res)_} $name] } {
    continue
  }
  lassign [box_center [$bterm getBBox]] x y
  set x [expr { min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) }]
  dict set pin_target $name [list $x $y]
}

# cells on the paths between each port and its registers, and the ports that each cell serves. The paths from the
# core reset synchroniser to the reset masks of est_tready and res_tvalid are left as they are: its last stage
# serves the whole core, and a copy at a pin would make its first stage feed more than one flip-flop.
set served [dict create]
foreach name [dict keys $pin_target] {
  set port [get_ports $name]
  if { [get_property $port direction] == "input" } {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
      -unique_paths_to_endpoint]
  }
  foreach path_end $ends {
    set cells {}
    foreach pin [path_data_pins $path_end] {
      set inst [db_inst $pin]
      if { $inst != "NULL" && ($cells == {} || [lindex $cells end] != $inst) } {
        lappend cells $inst
      }
    }
    if { [lindex $cells 0] == $reset_hold } {
      continue
    }
    foreach inst $cells {
      dict lappend served [$inst getName] $name
    }
  }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
note_timing $summary estimated



# a clock gate's own tree starts at one buffer, which goes with the gate, so that the buffer and not the gate drives
# the wire back to the registers
foreach inst_name [dict keys $served] {
  set inst [$block findInst $inst_name]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not [lmap term [$gated getITerms] { expr { [$term isOutputSignal] ? "" : $term } }] ""]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    dict set served [[[lindex $loads 0] getInst] getName] [dict get $served $inst_name]
  }
}

# each cell that stands farther from its ports than the threshold goes to their mean pin position
set moved {}
foreach inst_name [lsort [dict keys $served]] {
  set inst [$block findInst $inst_name]
  set ports [lsort -unique [dict get $served $inst_name]]
  set target_x 0
  set target_y 0
  foreach name $ports {
    lassign [dict get $pin_target $name] x y
    set target_x [expr { $target_x + $x / [llength $ports] }]
    set target_y [expr { $target_y + $y / [llength $ports] }]
  }
  if { [$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED" } {
    set distance [expr { 2 * $move_threshold }]
  } else {
    lassign [box_center [$inst getBBox]] x y
    set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
  }
  if { $distance <= $move_threshold } {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr { int($target_x - $width / 2) }] [expr { int($target_y - $height / 2) }]
  $inst setPlacementStatus PLACED
  lappend moved $inst
  dict set changed $inst_name $inst
  mark_nets $inst
}
note $summary "[llength $moved] cells moved to their ports"

# a moved clock gate whose registers stay far away drives them through a buffer of its own, or through the buffer of
# its own tree that moved with it, and takes its clock one level up the tree to make up for the buffer
set gate_buffer [[ord::get_db] findMaster $::env(ECO_GATE_BUFFER)]
set reach [expr { $::env(ECO_CLOCK_REACH) * $dbu }]
set far_gates [dict create]
foreach inst $moved {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not [lmap term [$gated getITerms] { expr { [$term isOutputSignal] ? "" : $term } }] ""]
  if { [llength $loads] == 1 && [lsearch $moved [[lindex $loads 0] getInst]] >= 0 } {
    dict set far_gates [$inst getName] 1
    continue
  }
  lassign [box_center [$inst getBBox]] x y
  set farthest 0
  foreach term [$gated getITerms] {
    if { ![$term isOutputSignal] } {
      lassign [box_center [[$term getInst] getBBox]] load_x load_y
      set farthest [expr { max($farthest, abs($load_x - $x) + abs($load_y - $y)) }]
    }
  }
  if { $farthest <= $reach } {
    continue
  }
  set buffer [odb::dbInst_create $block $gate_buffer "[$inst getName]_drive"]
  set gate_net [odb::dbNet_create $block "[$gated getName]_gate"]
  $gate_net setSigType CLOCK
  [$inst findITerm GCLK] disconnect
  [$inst findITerm GCLK] connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $gated
  place_at $buffer $x $y
  dict set changed [$buffer getName] $buffer
  dict set far_gates [$inst getName] 1
  dict set rerouted [$gated getName] $gated
  mark_nets $buffer
  note $summary [format "%s: drives its registers, up to %.1f um away, through %s" [$inst getName] \
    [expr { $farthest / $dbu }] [$buffer getName]]
}

# clock sinks that moved away from their leaf buffer: those of one tree on one side of the core share a copy of the
# nearest of their old leaf buffers, driven from the same net as that buffer and placed among them, so that they keep
# the arrival of their old leaves
set core_middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set groups [dict create]
foreach inst $moved {
  set clock_term [$inst findITerm CLK]
  if { $clock_term == "NULL" || [$clock_term getNet] == "NULL" } {
    continue
  }
  set clock_net [$clock_term getNet]
  if { ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$clock_net getName] -> root] } {
    continue
  }
  set leaf_buffer [[output_term_of_net $clock_net] getInst]
  lassign [box_center [$inst getBBox]] x y
  lassign [box_center [$leaf_buffer getBBox]] leaf_x leaf_y
  set side [expr { $x < $core_middle ? "west" : "east" }]
  if { [dict exists $far_gates [$inst getName]] } {
    dict lappend groups "$root $side up" $clock_term
  } elseif { abs($leaf_x - $x) + abs($leaf_y - $y) > $reach } {
    dict lappend groups "$root $side leaf" $clock_term
  }
}
set leaf_copies {}
set group_size $::env(ECO_LEAF_SINKS)
set copy_reach [expr { $::env(ECO_COPY_REACH) * $dbu }]
dict for {key terms} $groups {
  lassign $key root side level

  # the old leaf buffer of most of them, the nearest on a tie
  set counts [dict create]
  foreach term $terms {
    dict incr counts [[output_term_of_net [$term getNet]] getInst]
  }
  set source [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  lassign [terms_center $terms] center_x center_y
  lassign [box_center [$source getBBox]] source_x source_y
  if { abs($source_x - $center_x) + abs($source_y - $center_y) > $copy_reach } {
    set source [nearest_leaf_buffer $root $center_x $center_y]
  }
  set parent [[$source findITerm A] getNet]

  # a level up: the gates take the net above the leaf buffer where it passes near, or else a copy of its driver
  if { $level == "up" } {
    set upper [[output_term_of_net $parent] getInst]
    lassign [box_center [$upper getBBox]] upper_x upper_y
    if { ![is_buffer $upper] || abs($upper_x - $center_x) + abs($upper_y - $center_y) <= $copy_reach / 2 } {
      foreach term $terms {
        dict set rerouted [[$term getNet] getName] [$term getNet]
        $term disconnect
        $term connect $parent
      }
      dict set rerouted [$parent getName] $parent
      note $summary [format "%d clock gates of %s on %s, a level above %s, %.1f um from them" [llength $terms] $root \
        [$parent getName] [$source getName] [expr { (abs($upper_x - $center_x) + abs($upper_y - $center_y)) / $dbu }]]
      continue
    }
    set source $upper
    set parent [[$source findITerm A] getNet]
  }

  # pins in chunks along the edge, a copy for each
  set terms [lsort -command compare_y $terms]
  set chunks [expr { ([llength $terms] + $group_size - 1) / $group_size }]
  set chunk_size [expr { ([llength $terms] + $chunks - 1) / $chunks }]
  for { set chunk 0 } { $chunk < $chunks } { incr chunk } {
    set chunk_terms [lrange $terms [expr { $chunk * $chunk_size }] [expr { ($chunk + 1) * $chunk_size - 1 }]]
    lassign [terms_center $chunk_terms] center_x center_y
    lassign [box_center [$source getBBox]] source_x source_y

    set copy [odb::dbInst_create $block [$source getMaster] "[$source getName]_${side}_$chunk"]
    set copy_net [odb::dbNet_create $block "clknet_${level}_${side}_${chunk}_$root"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    place_at $copy $center_x $center_y
    dict set changed [$copy getName] $copy
    lappend leaf_copies $copy
    dict set rerouted [$parent getName] $parent
    foreach term $chunk_terms {
      dict set rerouted [[$term getNet] getName] [$term getNet]
      $term disconnect
      $term connect $copy_net
    }
    mark_nets $copy
    note $summary [format "%s: %d clock pins of %s on a copy of %s, %.1f um from them" [$copy getName] \
      [llength $chunk_terms] $root [$source getName] \
      [expr { (abs($source_x - $center_x) + abs($source_y - $center_y)) / $dbu }]]
  }
}

# only the moved cells and copies are legalised
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $changed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net at a moved or copied cell are routed again
proc destroy_wires { } {
  foreach name [dict keys $::rerouted] {
    set net [[ord::get_db_block] findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
# repair of the paths that the moves stretched, on wires estimated from the placement; the repair commands stand in
# a hook of their own, since they carry the router's options
proc repair_round { } {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  source $::env(ECO_REPAIR_TCL)

  # only new, resized and moved cells are legalised
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    mark_nets $inst
  }
  return [llength $changed]
}

proc route_again { } {
  destroy_wires
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  set ::rerouted [dict create]
}

estimate_parasitics -placement
note_timing $summary moved
note $summary "repair: [repair_round] cells new, resized or moved"
estimate_parasitics -placement
note_timing $summary repaired
note $summary "[dict size $rerouted] nets routed again"
route_again
extract_parasitics -for_timing -ext_model_file $rules
lassign [note_timing $summary routed] setup hold limits

# rounds of repair on the extracted wires, with incremental routing
set round 0
while { $round < $::env(ECO_ROUNDS) && ($setup < $::env(ECO_SETUP_FLOOR) || $hold < 0 || $limits > 0) } {
  incr round
  remove_fillers
  global_route -start_incremental
  note $summary "round $round: [repair_round] cells new, resized or moved, [dict size $rerouted] nets routed again"
  route_again
  extract_parasitics -for_timing -ext_model_file $rules
  lassign [note_timing $summary "round $round"] setup hold limits
}
close $summary

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end >> $::env(ECO_REPORT)
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end >> $::env(ECO_REPORT)
}

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp $::env(ECO_OUTPUT_SDC)
