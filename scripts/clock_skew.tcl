set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# slow corner alone, as sign-off times it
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
  foreach pin [lsort -unique [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]] {
    if { [lsearch -exact [get_name [get_property $pin clocks]] $clock_name] >= 0 } {
      lappend sinks $pin
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }

  # late and early arrivals at every register and memory clock pin
  set late_values {}
  set memory_lines {}
  set memory_names {}
  set deepest 0
  set latest ""
  set earliest ""
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend late_values $late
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
  if { $clock_name == "clk_core" } {
    set status "pass"
    if { $maximum > $::env(INSERTION_LIMIT) || $skew > $::env(SKEW_LIMIT) || $deepest > $::env(GATE_LEVEL_LIMIT) } {
      set status "FAIL"
      incr total_failures
    }
  }
  puts $report [format "clock %s sinks %d insertion_max %.1f insertion_mean %.1f insertion_min %.1f skew %.1f gate_levels %d %s" \
    $clock_name $count $maximum $mean $minimum $skew $deepest $status]
  puts $report [format "  latest   %-55s %6.1f" {*}$latest]
  puts $report [format "  earliest %-55s %6.1f" {*}$earliest]
  foreach line $memory_lines {
    puts $report $line
  }
}
close $report
puts [exec cat $::env(REPORT_FILE)]
if { $total_failures > 0 } {
  exit 1
}
