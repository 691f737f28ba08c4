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

# before the tree the clocks are ideal; after it the port budgets follow the tree
set stage $::env(STAGE)
if { $stage != "place" } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if { $stage != "place" } {
  set_propagated_clock [all_clocks]
}
if { $stage == "route" } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif { $stage == "grt" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set count $::env(PATH_COUNT)
set margin $::env(MARGIN)

proc path_class { start end } {
  if { $start == "" || $end == "" } {
    return port
  }
  foreach name [list $start $end] {
    if { [string match *u_macro* $name] } {
      return sram
    }
  }
  if { [string match u_fetch.* $start] && [string match g_lane* $end] } {
    return broadcast
  }
  if { [string match g_lane* $start] && [string match g_lane* $end] } {
    return lane
  }
  foreach name [list $start $end] {
    if { [string match u_select.u_sinr.* $name] || [string match *reciprocal* $name] } {
      return sinr
    }
  }
  foreach name [list $start $end] {
    if { [string match u_select.* $name] || [string match u_store.* $name] } {
      return loop
    }
  }
  return other
}

# the worst paths, one an endpoint
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set classes [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start ""
  set end ""
  if { ![get_property $start_pin is_port] } {
    set start [get_full_name [get_property $start_pin instance]]
  }
  if { ![get_property $end_pin is_port] } {
    set end [get_full_name [get_property $end_pin instance]]
  }
  set class [path_class $start $end]
  if { ![dict exists $classes $class] } {
    dict set classes $class [dict create paths 0 failing 0 near 0 worst $slack path $path]
  }
  dict with classes $class {
    incr paths
    if { $slack < 0 } {
      incr failing
    }
    if { $slack < $margin } {
      incr near
    }
  }
}

# each class: endpoints below zero and below the margin, then the cause figures of its worst path: logic cells,
# pin-box wire, the largest fan-out, the longest stage, the threshold voltages and the clock skew
set report [open $::env(REPORT_FILE) w]
puts $report "stage $stage, the worst $count endpoints at SS, margin $margin ps"
puts $report [format "%-10s %6s %6s %7s %8s %5s %7s %6s %7s %9s %6s  %s" class ends "<0" "<margin" worst cells wire_um fanout stage_ps "vt L/R/SL" skew "worst path"]
foreach class {lane broadcast sinr loop sram port other} {
  if { ![dict exists $classes $class] } {
    continue
  }
  set summary [dict get $classes $class]
  set path [dict get $summary path]
  set cells 0
  set nets {}
  set fanout 0
  set longest 0.0
  set previous ""
  set vt [dict create L 0 R 0 SL 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { [get_property $pin direction] == "output" && ![get_property $pin is_port] } {
      incr cells
      set cell [get_property [get_property $pin instance] ref_name]
      if { $cells > 1 && [regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavor] } {
        dict incr vt $flavor
      }
      set iterm [$block findITerm [get_full_name $pin]]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        lappend nets $net
        set fanout [expr { max($fanout, [llength [$net getITerms]] - 1) }]
      }
      if { $previous != "" } {
        set longest [expr { max($longest, $arrival - $previous) }]
      }
      set previous $arrival
    }
  }
  set wire 0.0
  foreach net $nets {
    set box [$net getTermBBox]
    set wire [expr { $wire + double([$box dx] + [$box dy]) / $micron }]
  }
  set skew 0.0
  if { $stage != "place" && ![get_property [get_property $path startpoint] is_port] \
    && [get_property $path endpoint_clock_pin] != "" } {
    set launch [get_property [get_pins [get_full_name [get_property [get_property $path startpoint] instance]]/CLK] \
      arrival_max_rise]
    set capture [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
    set skew [expr { $capture - $launch }]
  }
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  puts $report [format "%-10s %6d %6d %7d %8.1f %5d %7.1f %6d %7.1f %3d/%2d/%2d %6.1f  %s -> %s" $class \
    [dict get $summary paths] [dict get $summary failing] [dict get $summary near] [dict get $summary worst] \
    [expr { $cells - 1 }] $wire $fanout $longest [dict get $vt L] [dict get $vt R] [dict get $vt SL] $skew \
    [get_full_name $start_pin] [get_full_name $end_pin]]
}
close $report
puts [exec cat $::env(REPORT_FILE)]
