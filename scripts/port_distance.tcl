set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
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

# func mode: the test inputs are held by case analysis, so the reset bypass drops out
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if { $::env(ROUTED) } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set limit $::env(DISTANCE_LIMIT)
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

proc center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
}

proc is_buffer { inst } {
  set cell [[$inst getMaster] getName]
  expr { [string match BUF* $cell] || [string match INV* $cell] || [string match HB* $cell] }
}

# logic cells between the register and the port, buffers and inverters left out
proc logic_cells { path_end } {
  set count 0
  set start [get_full_name [get_property $path_end startpoint]]
  foreach pin [[$path_end path] pins] {
    if { [get_full_name $pin] == $start } {
      break
    }
    set inst_name [get_full_name [get_property $pin instance]]
    if { $inst_name == "" || [get_property $pin direction] != "output" } {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if { $inst != "NULL" && ![[$inst getMaster] isSequential] && ![is_buffer $inst] } {
      incr count
    }
  }
  return $count
}

puts $report [format "%-16s %-6s %5s %8s %7s %6s  %s" port dir regs dist_um slack_ps cells farthest]
set groups [dict create]
set unread_stream 0
foreach term [lsort -dictionary -index 0 [lmap term [$block getBTerms] { list [$term getName] $term }]] {
  lassign $term name bterm
  if { [string match est_* $name] || [string match res_* $name] } {
    set group stream
  } elseif { [string match apb_* $name] || $name == "irq" } {
    set group apb
  } else {
    continue
  }
  lassign [center [$bterm getBBox]] pin_x pin_y
  set port [get_ports $name]
  set input [expr { [get_property $port direction] == "input" }]
  if { $input } {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
      -unique_paths_to_endpoint]
  }

  # every register that the port meets, or that drives it
  set farthest ""
  set distance -1.0
  set slack ""
  set cells 0
  set registers [dict create]
  set detail {}
  foreach path_end $ends {
    if { $input } {
      set pin [get_property $path_end endpoint]
    } else {
      set pin [get_property $path_end startpoint]
      set cells [expr { max($cells, [logic_cells $path_end]) }]
    }
    set path_slack [get_property $path_end slack]
    if { $slack == "" || $path_slack < $slack } {
      set slack $path_slack
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if { $inst == "NULL" } {
      continue
    }
    lassign [center [$inst getBBox]] x y
    set d [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { ![dict exists $registers [$inst getName]] } {
      lappend detail [format "    %-44s %7.1f um" [$inst getName] $d]
    }
    dict set registers [$inst getName] 1
    if { $d > $distance } {
      set distance $d
      set farthest [$inst getName]
    }
  }
  # an unread input fails on a stream port, and APB's reserved data bits are only listed
  if { [dict size $registers] == 0 } {
    puts $report "$name: no register found"
    if { $group == "stream" } {
      set unread_stream 1
    }
    continue
  }
  puts $report [format "%-16s %-6s %5d %8.1f %7.1f %6d  %s" $name [expr { $input ? "in" : "out" }] \
    [dict size $registers] $distance $slack $cells $farthest]

  # each register of a stream port that misses, or of an output
  if { $group == "stream" && ($distance > $limit || !$input) } {
    puts $report [join $detail "\n"]
  }

  if { ![dict exists $groups $group] } {
    dict set groups $group [dict create ports 0 over 0 worst 0.0 worst_port "" slack 1e9 slack_port ""]
  }
  set summary [dict get $groups $group]
  dict incr summary ports
  if { $distance > $limit } {
    dict incr summary over
  }
  if { $distance > [dict get $summary worst] } {
    dict set summary worst $distance
    dict set summary worst_port $name
  }
  if { $slack < [dict get $summary slack] } {
    dict set summary slack $slack
    dict set summary slack_port $name
  }
  dict set groups $group $summary
}

# the stream ports are judged, APB is reported alone
set failed 0
foreach group {stream apb} {
  if { ![dict exists $groups $group] } {
    puts $report "$group: no port found FAIL"
    set failed 1
    continue
  }
  set summary [dict get $groups $group]
  set line [format "%s: %d ports, %d over %.0f um, farthest %.1f um (%s), worst slack %.1f ps (%s)" $group \
    [dict get $summary ports] [dict get $summary over] $limit [dict get $summary worst] [dict get $summary worst_port] \
    [dict get $summary slack] [dict get $summary slack_port]]
  if { $group == "stream" } {
    if { [dict get $summary over] > 0 || $unread_stream } {
      append line " FAIL"
      set failed 1
    } else {
      append line " PASS"
    }
  } else {
    append line " (not judged)"
  }
  puts $report $line
  puts $line
}
close $report
if { $failed } {
  exit 1
}
