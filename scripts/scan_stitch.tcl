set block [ord::get_db_block]
set core_chains 7
# snake bands of eight rows
set band [expr { 8 * 270 * [$block getDbUnitsPerMicron] / 1000 }]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return ""
}

# clock source: the port behind clock gates, buffers and inverters, with the edge
proc clock_source { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [single_input $inst]
    if { $input == "" } {
      return ""
    }
    if { [string match INV* $master_name] } {
      set inverted [expr { !$inverted }]
    }
    set net [$input getNet]
  }
  return ""
}

# the flop that a flop's output reaches through single-load gates, such as a synchronous reset
proc next_flop { inst } {
  set net [[$inst findITerm QN] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return ""
    }
    set load [[lindex $loads 0] getInst]
    if { [string match SDF* [[$load getMaster] getName]] } {
      return $load
    }
    set output ""
    foreach iterm [$load getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    if { $output == "" } {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# remove a cell chain left without loads, such as the tie behind a scan output
proc remove_dead { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if { $driver == "" } {
      return
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    set net "NULL"
    if { $input != "" } {
      set net [$input getNet]
    }
    odb::dbInst_destroy $inst
  }
}

# flops by clock domain
array set domain_flops {}
set unclocked {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match SDF* $master_name] } {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if { $source == "" } {
    lappend unclocked [$inst getName]
    continue
  }
  lassign $source port inverted
  if { [string match SDFL* $master_name] } {
    set inverted [expr { !$inverted }]
  }
  lappend domain_flops($port,$inverted) $inst
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 910 "Scan flops without a clock port: [lrange $unclocked 0 9]"
}
foreach domain [array names domain_flops] {
  if { $domain != "clk_core,0" && $domain != "pclk,0" } {
    utl::error FLW 911 "Scan flops on [llength $domain_flops($domain)] registers of domain $domain, which has no chain"
  }
}

# a synchroniser's first stage (meta_q of the two synchroniser modules) goes just ahead of its second stage
array set follower {}
set followers {}
foreach domain [array names domain_flops] {
  foreach inst $domain_flops($domain) {
    if { [string match *.meta_q* [$inst getName]] } {
      set second [next_flop $inst]
      if { $second == "" } {
        utl::error FLW 912 "No second stage found behind [$inst getName]"
      }
      set follower([$inst getName]) $second
      lappend followers [$second getName]
    }
  }
}

proc units { flops followers } {
  set result {}
  foreach inst $flops {
    if { [lsearch -exact -sorted $followers [$inst getName]] >= 0 } {
      continue
    }
    set location [$inst getLocation]
    lappend result [list [lindex $location 0] [lindex $location 1] $inst]
  }
  return $result
}

# down the west half of a strip and back up its east half, in bands of rows
proc snake { items band } {
  if { [llength $items] == 0 } {
    return {}
  }
  set by_x [lsort -integer -index 0 $items]
  set middle [expr { [llength $by_x] / 2 }]
  set order {}
  foreach half [list [lrange $by_x 0 [expr { $middle - 1 }]] [lrange $by_x $middle end]] direction {down up} {
    set rows {}
    foreach item $half {
      set row [expr { [lindex $item 1] / $band }]
      lappend rows [linsert $item 0 $row]
    }
    if { $direction == "down" } {
      set rows [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $rows]]
    } else {
      set rows [lsort -integer -increasing -index 0 [lsort -integer -index 1 $rows]]
    }
    set current ""
    set group {}
    set flip 0
    foreach item [concat $rows [list {end}]] {
      set row [lindex $item 0]
      if { $row != $current && [llength $group] > 0 } {
        if { $flip } {
          set group [lreverse $group]
        }
        lappend order {*}$group
        set group {}
        set flip [expr { !$flip }]
      }
      set current $row
      if { $row != "end" } {
        lappend group [lindex $item 3]
      }
    }
  }
  return $order
}

set followers [lsort $followers]
set core_units [lsort -integer -index 0 [units $domain_flops(clk_core,0) $followers]]
set chains {}
set count [llength $core_units]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  lappend chains [snake [lrange $core_units $first $last] $band]
}
lappend chains [snake [units $domain_flops(pclk,0) $followers] $band]

# stitch: scan_in[k], the flops, scan_out[k]; SDFH has QN alone, so each link inverts
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach inst [lindex $chains $chain] {
    set members [list $inst]
    if { [info exists follower([$inst getName])] } {
      lappend members $follower([$inst getName])
    }
    foreach member $members {
      [$member findITerm SI] connect $previous
      set output [$member findITerm QN]
      if { [$output getNet] == "NULL" } {
        set net [odb::dbNet_create $block "scan_link_${chain}_$length"]
        $output connect $net
      }
      set previous [$output getNet]
      incr length
      set last $member
    }
  }
  # the port gets a buffer of its own at its pin, since the flow buffered the ports before the
  # chains existed
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  remove_dead $old
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth]) }]
  set y [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "chain $chain: $length flops, from scan_in\[$chain\] to scan_out\[$chain\], last [$last getName]"
  utl::report "Scan chain $chain: $length flops"
}
close $report

# supplies of the port buffers
global_connect
