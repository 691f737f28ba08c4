set block [ord::get_db_block]

# leaf nets of the tree below a clock net, through its buffers
proc clock_leaf_nets { net } {
  set leaves {}
  set has_register 0
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend leaves {*}[clock_leaf_nets $output]
      }
    } elseif { [regexp {^(DFF|SDF)} $master] } {
      set has_register 1
    }
  }
  if { $has_register } {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver_inst { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return ""
}

proc term_center { term } {
  set box [$term getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# With CLOCK_ROOT_REACH set, a clock's root buffer standing farther than that (um) from its port is moved to the core
# edge below the port. In run gp-3 the builder put the root of clk_core 81 um south of its pin, where the port's weak
# driver took the whole wire, and every sink came about 40 ps later than in runs whose root stood near the pin.
if { [info exists ::env(CLOCK_ROOT_REACH)] } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      set roots {}
      foreach term [[$bterm getNet] getITerms] {
        lappend roots [$term getInst]
      }
      if { [llength $roots] != 1 } {
        error "clock port [$bterm getName] drives [llength $roots] cells, not one root buffer"
      }
      set root [lindex $roots 0]
      set pin_box [$bterm getBBox]
      set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set root_box [$root getBBox]
      set root_x [expr { ([$root_box xMin] + [$root_box xMax]) / 2 }]
      set root_y [expr { ([$root_box yMin] + [$root_box yMax]) / 2 }]
      set distance [expr { (abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu) }]
      if { $distance <= $::env(CLOCK_ROOT_REACH) } {
        puts [format "clock root %s: %.1f um from %s, kept" [$root getName] $distance [$bterm getName]]
        continue
      }
      set x [expr { min(max($pin_x - [$root_box getDX] / 2, [$core xMin]), [$core xMax] - [$root_box getDX]) }]
      set y [expr { min(max($pin_y - [$root_box getDY] / 2, [$core yMin]), [$core yMax] - [$root_box getDY]) }]
      $root setLocation $x $y
      puts [format "clock root %s: %.1f um from %s, moved to %.1f %.1f" [$root getName] $distance [$bterm getName] \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# memory clock pins: each gets its own BUFx8, hung one level above the leaf buffer of its nearest channel registers.
# Hung beside the leaf buffer, the memories were the tree's latest sinks, up to 12 ps after the latest register. One
# level up, a BUFx16f made them the earliest sinks, 15 ps ahead of any register, and spent the skew limit; the BUFx8
# takes them 12 ps later, still ahead of their channel registers, which the memory inputs' hold needs and their setup
# can spare.
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set memory_index 0
set memory_branches [dict create]
foreach memory_name [lsort [dict keys $::memory_clock_nets]] {
  set memory [$block findInst $memory_name]
  set clock_pin [$memory findITerm clk]
  set clock_net [$block findNet [dict get $::memory_clock_nets $memory_name]]
  lassign [term_center $clock_pin] pin_x pin_y

  set best_net ""
  set best_distance ""
  foreach leaf [clock_leaf_nets $clock_net] {
    foreach term [$leaf getITerms] {
      if { [$term isOutputSignal] || ![regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]] } {
        continue
      }
      lassign [term_center $term] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best_distance == "" || $distance < $best_distance } {
        set best_distance $distance
        set best_net $leaf
      }
    }
  }
  if { $best_net == "" } {
    set best_net $clock_net
  }

  set driver ""
  foreach term [$best_net getITerms] {
    if { [$term isOutputSignal] } {
      set driver [$term getInst]
    }
  }
  if { $driver != "" && [regexp {^BUF} [[$driver getMaster] getName]] } {
    set branch [[$driver findITerm A] getNet]
    set beside $branch
    set upper [net_driver_inst $branch]
    if { $upper != "" && [regexp {^BUF} [[$upper getMaster] getName]] } {
      set branch [[$upper findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $memory_buffer "clock_memory_buffer_$memory_index"]
    set memory_net [odb::dbNet_create $block "clock_memory_net_$memory_index"]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $memory_net
    $clock_pin connect $memory_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set memory_branches $memory_name [list $buffer $beside $branch $best_net]
    puts "memory $memory_name: [[$buffer getMaster] getName] beside [$driver getName] on [$branch getName], nearest register [expr { $best_distance / 1000.0 }] um"
  } else {
    $clock_pin connect $best_net
    puts "memory $memory_name: on [$best_net getName]"
  }
  incr memory_index
}

# Where the level above a leaf buffer is far up the tree, a memory hung there leads its registers by more than the
# skew limit can spare. With MEMORY_CLOCK_LEAD set, each memory takes the branch, above the leaf buffer or beside
# it, and the buffer of MEMORY_CLOCK_BUFFERS that bring its clock nearest that lead (ps) ahead of the mean arrival of
# the registers on its leaf.
proc clock_arrival { pin_name } {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc leaf_mean_arrival { leaf } {
  set sum 0.0
  set count 0
  foreach term [$leaf getITerms] {
    if { [$term isOutputSignal] || ![regexp {^(DFF|SDF)} [[[$term getInst] getMaster] getName]] } {
      continue
    }
    set sum [expr { $sum + [clock_arrival "[[$term getInst] getName]/[[$term getMTerm] getName]"] }]
    incr count
  }
  expr { $count ? $sum / $count : 0.0 }
}

proc hang_memory_buffer { buffer net master } {
  [$buffer findITerm A] disconnect
  $buffer swapMaster $master
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
}

if { [info exists ::env(MEMORY_CLOCK_LEAD)] } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach memory_name [lsort [dict keys $memory_branches]] {
    lassign [dict get $memory_branches $memory_name] buffer beside above leaf
    set target [expr { [leaf_mean_arrival $leaf] - $::env(MEMORY_CLOCK_LEAD) }]
    set best ""
    set tried {}
    foreach branch {above beside} net [list $above $beside] {
      foreach master_name $::env(MEMORY_CLOCK_BUFFERS) {
        set master [[ord::get_db] findMaster $master_name]
        hang_memory_buffer $buffer $net $master
        set arrival [clock_arrival "$memory_name/clk"]
        lappend tried [format "%s %s %.1f" $branch $master_name $arrival]
        if { $best == "" || abs($arrival - $target) < [lindex $best 0] } {
          set best [list [expr { abs($arrival - $target) }] $net $master $branch]
        }
      }
    }
    lassign $best distance net master branch
    hang_memory_buffer $buffer $net $master
    puts [format "memory %s: target %.1f, hung %s by %s, %.1f off; tried %s" $memory_name $target $branch \
      [$master getName] $distance [join $tried ", "]]
  }
  unset_propagated_clock [all_clocks]
}

# scan chains in clock-leaf order
source $::env(BSE_ROOT)/scripts/scan_order.tcl
global_connect
detailed_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(BSE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at the slow corner and hold at both, memory inputs included
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
