# chains stitched at placement cross clock leaves at most links, and each crossing costs hold buffers in shift;
# once the tree is built, each chain keeps its flops, ports and synchroniser pairs, and is reordered leaf by leaf.
# Repair may have buffered a link, with buffers or inverter pairs; the new links join QN to SI directly.
set scan_block [ord::get_db_block]
set scan_core_chains 7

proc scan_loads { net } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV)} $master] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend loads {*}[scan_loads $output]
      }
    } elseif { [regexp {^SDF} $master] && [[$iterm getMTerm] getName] == "SI" } {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# greedy nearest neighbour from a point, over items of {x y payload}
proc scan_nearest_order { items start } {
  set order {}
  set here $start
  while { [llength $items] > 0 } {
    set best 0
    set best_distance ""
    for { set index 0 } { $index < [llength $items] } { incr index } {
      set distance [scan_distance $here [lindex $items $index]]
      if { $best_distance == "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend order [lindex $item 2]
    set here [lrange $item 0 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# remove buffers and inverters left driving nothing by the old links
proc scan_remove_dead { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
      return
    }
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
}

set scan_report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
for { set chain 0 } { $chain <= $scan_core_chains } { incr chain } {
  set port [$scan_block findBTerm "scan_in\[$chain\]"]
  set tail [$scan_block findInst "scan_out_buffer_$chain"]
  if { $port == "NULL" || $tail == "NULL" } {
    utl::error FLW 920 "Scan chain $chain has no scan_in port or scan_out buffer"
  }

  # the chain as stitched
  set net [$port getNet]
  set members {}
  set old_nets {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 921 "Scan chain $chain: [llength $loads] scan loads on [$net getName]"
    }
    lassign [lindex $loads 0] kind item
    if { $kind == "port" } {
      if { [$item getName] != "scan_out\[$chain\]" } {
        utl::error FLW 922 "Scan chain $chain ends at [$item getName]"
      }
      break
    }
    set inst [$item getInst]
    lappend members $inst
    lappend old_nets [$item getNet]
    set net [[$inst findITerm QN] getNet]
    if { [llength $members] > 100000 } {
      utl::error FLW 923 "Scan chain $chain does not end"
    }
  }
  set head [lindex $old_nets 0]

  # units: a synchroniser's first stage keeps its second stage right behind it
  set units {}
  for { set index 0 } { $index < [llength $members] } { incr index } {
    set inst [lindex $members $index]
    set unit [list $inst]
    if { [string match *.meta_q* [$inst getName]] } {
      incr index
      lappend unit [lindex $members $index]
    }
    lappend units $unit
  }

  # crossings of clock leaves before
  set crossings_before 0
  set previous_leaf ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { $previous_leaf != "" && $leaf != $previous_leaf } {
      incr crossings_before
    }
    set previous_leaf $leaf
  }

  # leaves in nearest-neighbour order from the scan input, flops within a leaf the same way
  set by_leaf [dict create]
  foreach unit $units {
    dict lappend by_leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
  }
  set leaves {}
  dict for {leaf leaf_units} $by_leaf {
    set sum_x 0
    set sum_y 0
    foreach unit $leaf_units {
      lassign [scan_center [lindex $unit 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $leaf_units]
    lappend leaves [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $leaf]
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set here [list [$pin_box xMin] [$pin_box yMin]]
  set order {}
  foreach leaf [scan_nearest_order $leaves $here] {
    set items {}
    foreach unit [dict get $by_leaf $leaf] {
      lappend items [concat [scan_center [lindex $unit 0]] [list $unit]]
    }
    foreach unit [scan_nearest_order $items $here] {
      lappend order $unit
      set here [scan_center [lindex $unit end]]
    }
  }

  # relink: each unit's first SI on the previous output, the last output on the port buffer
  set previous $head
  set crossings_after 0
  set previous_leaf ""
  set length 0
  foreach unit $order {
    [[lindex $unit 0] findITerm SI] connect $previous
    foreach inst $unit {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if { $previous_leaf != "" && $leaf != $previous_leaf } {
        incr crossings_after
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
      incr length
    }
  }
  set tail_input [$tail findITerm A]
  set old_tail [$tail_input getNet]
  $tail_input connect $previous
  foreach net [concat $old_nets [list $old_tail]] {
    scan_remove_dead $net
  }

  if { $length != [llength $members] } {
    utl::error FLW 924 "Scan chain $chain: $length flops relinked of [llength $members]"
  }
  set last [lindex [lindex $order end] end]
  puts $scan_report "chain $chain: $length flops, from scan_in\[$chain\] to scan_out\[$chain\], last [$last getName]"
  utl::report "Scan chain $chain: $length flops, clock leaf crossings $crossings_before before, $crossings_after after"
}
close $scan_report
