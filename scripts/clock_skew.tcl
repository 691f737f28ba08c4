set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# one corner alone, as sign-off times it; the limits apply at SS
set corner SS
if { [info exists ::env(CLOCK_CORNER)] } {
  set corner $::env(CLOCK_CORNER)
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(ODB_FILE)
# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# wires: estimated from the placement, or extracted from the routed metal
if { [info exists ::env(ROUTED)] && $::env(ROUTED) } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# gating levels above a clock pin, counted through the clock network in the database
set gate_depth [dict create]
proc gates_above { iterm } {
  global gate_depth
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return 0
  }
  set name [$net getName]
  if { [dict exists $gate_depth $name] } {
    return [dict get $gate_depth $name]
  }
  set depth 0
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set depth [expr { 1 + [gates_above [$inst findITerm CLK]] }]
    } elseif { [string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] } {
      set depth [gates_above [$inst findITerm A]]
    }
  }
  dict set gate_depth $name $depth
  return $depth
}

# sink classes; the port registers are those that meet a stream port
proc sink_class { instance_name port_registers } {
  if { [dict exists $port_registers $instance_name] } {
    return "port registers"
  }
  foreach {pattern class} {
    *u_macro   "memories"
    u_fetch.*  "channel registers"
    g_lane*    "lane registers"
    u_ingest.* "ingest"
    u_store.*  "store"
    u_select.* "sinr and selection"
    u_writer.* "writer"
  } {
    if { [string match $pattern $instance_name] } {
      return $class
    }
  }
  return "registers and resets"
}

set port_registers [dict create]
foreach path [find_timing_paths -from [get_ports {est_* res_tready}] -group_path_count 10000 -endpoint_path_count 1] {
  dict set port_registers [get_name [get_property [get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [get_ports {est_tready res_t*}] -group_path_count 10000 -endpoint_path_count 1] {
  dict set port_registers [get_name [get_property [get_property $path startpoint] instance]] 1
}

# clock cells by level below the port, with the arrival at their outputs
proc tree_levels { net level levels_name } {
  upvar $levels_name levels
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|HB|ICG|INV|CKINV)} $master] || ![regexp {^(CLK|A)$} [[$term getMTerm] getName]] } {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] } {
        set output $other
      }
    }
    if { $output == "" || [$output getNet] == "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    lappend levels($level) [list [get_property $pin arrival_max_rise] $master]
    tree_levels [$output getNet] [expr { $level + 1 }] levels
  }
}

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
set total_failures 0
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set cell [get_property [get_property $pin instance] ref_name]
    if { ![string match ICG* $cell] } {
      lappend sinks $pin
    }
  }
  set sink_names [lmap pin $sinks {get_full_name $pin}]
  foreach pin [lsort -unique [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]] {
    if { [lsearch -exact [get_name [get_property $pin clocks]] $clock_name] >= 0
         && [lsearch -exact $sink_names [get_full_name $pin]] < 0 } {
      lappend sinks $pin
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }

  # late and early arrivals at every register and memory clock pin
  set late_values {}
  set class_values [dict create]
  set memory_lines {}
  set memory_names {}
  set deepest 0
  set latest ""
  set earliest ""
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend late_values $late
    if { $clock_name == "clk_core" } {
      dict lappend class_values [sink_class [get_name [get_property $pin instance]] $port_registers] [list $late [get_full_name $pin]]
    }
    if { $latest == "" || $late > [lindex $latest 1] } {
      set latest [list [get_full_name $pin] $late]
    }
    if { $earliest == "" || $late < [lindex $earliest 1] } {
      set earliest [list [get_full_name $pin] $late]
    }
    set iterm [$block findITerm [get_full_name $pin]]
    if { $iterm != "NULL" } {
      set depth [gates_above $iterm]
      if { $depth > $deepest } {
        set deepest $depth
      }
    }
    set cell [get_property [get_property $pin instance] ref_name]
    if { [string match fakeram* $cell] && [lsearch -exact $memory_names [get_full_name $pin]] < 0 } {
      lappend memory_names [get_full_name $pin]
      lappend memory_lines [format "  memory %-55s late %6.1f early %6.1f" [get_full_name $pin] $late $early]
    }
  }
  set sorted [lsort -real $late_values]
  set count [llength $sorted]
  set minimum [lindex $sorted 0]
  set maximum [lindex $sorted end]
  set sum 0.0
  foreach value $sorted {
    set sum [expr { $sum + $value }]
  }
  set mean [expr { $sum / $count }]
  set skew [expr { $maximum - $minimum }]

  # limits apply to the core clock, in ps
  set status ""
  if { $clock_name == "clk_core" && $corner == "SS" } {
    set status "pass"
    if { $maximum > $::env(INSERTION_LIMIT) || $skew > $::env(SKEW_LIMIT) || $deepest > $::env(GATE_LEVEL_LIMIT) } {
      set status "FAIL"
      incr total_failures
    }
  }
  puts $report [format "corner $corner clock %s sinks %d insertion_max %.1f insertion_mean %.1f insertion_min %.1f skew %.1f gate_levels %d %s" \
    $clock_name $count $maximum $mean $minimum $skew $deepest $status]
  puts $report [format "  latest   %-55s %6.1f" {*}$latest]
  puts $report [format "  earliest %-55s %6.1f" {*}$earliest]
  foreach line $memory_lines {
    puts $report $line
  }

  # late arrival by sink class
  dict for {class entries} $class_values {
    set entries [lsort -real -index 0 $entries]
    set sum 0.0
    foreach entry $entries {
      set sum [expr { $sum + [lindex $entry 0] }]
    }
    puts $report [format "  class %-20s sinks %5d  min %6.1f  mean %6.1f  max %6.1f  latest %s" $class [llength $entries] \
      [lindex $entries 0 0] [expr { $sum / [llength $entries] }] [lindex $entries end 0] [lindex $entries end 1]]
  }

  # clock cells by level, and the cells above the latest sink
  array unset levels
  set port_net [[$block findBTerm [get_name [get_property $clock sources]]] getNet]
  tree_levels $port_net 1 levels
  foreach level [lsort -integer [array names levels]] {
    set arrivals {}
    set masters [dict create]
    foreach entry $levels($level) {
      lappend arrivals [lindex $entry 0]
      dict incr masters [lindex $entry 1]
    }
    set arrivals [lsort -real $arrivals]
    set kinds {}
    dict for {master count} $masters {
      lappend kinds "$count [regsub {_ASAP7.*} $master {}]"
    }
    puts $report [format "  level %d  cells %5d  output min %6.1f  max %6.1f  %s" $level [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] [join [lsort $kinds] ", "]]
  }
  set term [$block findITerm [lindex $latest 0]]
  while { $term != "NULL" && [$term getNet] != "NULL" } {
    set driver ""
    foreach other [[$term getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    puts $report [format "  above latest  %-40s %-22s output %6.1f  at %.1f %.1f" [$inst getName] $master \
      [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise] \
      [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }]]
    if { [string match ICG* $master] } {
      set term [$inst findITerm CLK]
    } else {
      set term [$inst findITerm A]
    }
  }
}
close $report
puts [exec cat $::env(REPORT_FILE)]
if { $total_failures > 0 } {
  exit 1
}
