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

# shift mode, where the new links are timed
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(ECO_REPORT) w]

proc note { line } {
  puts $line
  puts $::summary $line
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr { double(abs($ax - $bx) + abs($ay - $by)) / $::dbu }
}

proc is_scan_flop { inst } {
  string match SDF* [[$inst getMaster] getName]
}

# the scan input or output port that a link reaches, through the buffers and inverters that repair put in it
proc link_loads { net } {
  set loads {}
  foreach port [$net getBTerms] {
    if { [string match scan_out* [$port getName]] } {
      lappend loads [list port $port]
    }
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      lappend loads {*}[link_loads [[$inst findITerm Y] getNet]]
    } elseif { [is_scan_flop $inst] && [[$term getMTerm] getName] == "SI" } {
      lappend loads [list flop $inst]
    }
  }
  return $loads
}

# chains from their scan inputs, in shift order
proc trace_chains { } {
  set chains [dict create]
  set chain 0
  while { [set port [$::block findBTerm "scan_in\[$chain\]"]] != "NULL" } {
    set flops {}
    set net [$port getNet]
    while { 1 } {
      set loads [link_loads $net]
      if { [llength $loads] != 1 } {
        utl::error FLW 920 "chain $chain has [llength $loads] scan loads after [llength $flops] flops"
      }
      lassign [lindex $loads 0] kind load
      if { $kind == "port" } {
        if { [$load getName] != "scan_out\[$chain\]" } {
          utl::error FLW 921 "chain $chain ends at [$load getName]"
        }
        break
      }
      lappend flops $load
      set net [[$load findITerm QN] getNet]
    }
    dict set chains $chain $flops
    incr chain
  }
  return $chains
}

proc write_chains { chains file } {
  set out [open $file w]
  dict for {chain flops} $chains {
    puts $out "chain $chain: [llength $flops] flops, from scan_in\[$chain\] to scan_out\[$chain\], last [[lindex $flops end] getName]"
  }
  dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
      incr position
      puts $out "$chain $position [$flop getName]"
    }
  }
  close $out
}

proc clock_port { inst } {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"]
  lsort -unique [get_name [get_property [get_property $pin clocks] sources]]
}

# the clock gate or root buffer above a flop's leaf
proc clock_parent { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver [$term getInst]
      set input [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
      return [[$input getNet] getName]
    }
  }
  return ""
}

extract_parasitics -for_timing -ext_model_file $rules
set chains [trace_chains]
set chain_lengths {}
dict for {chain flops} $chains {
  lappend chain_lengths [llength $flops]
}
note "chains before: $chain_lengths"

# scan flops that no chain reaches, with the scan input on the data input
set on_chain [dict create]
dict for {chain flops} $chains {
  foreach flop $flops {
    dict set on_chain [$flop getName] $chain
  }
}
set loose {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] || [dict exists $on_chain [$inst getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != [[$inst findITerm D] getNet] } {
    utl::error FLW 922 "[$inst getName] is on no chain and its scan input is not its data input"
  }
  lappend loose $inst
}
note "flops on no chain: [llength $loose]"

# chains of each clock, from the clock of their first flop
set chain_clock [dict create]
dict for {chain flops} $chains {
  dict set chain_clock $chain [clock_port [lindex $flops 0]]
}

# the new flop takes the link into the neighbour behind it, and its output feeds that neighbour
proc rewire { flop after } {
  set link [[$after findITerm SI] getNet]
  set data [[$flop findITerm SI] getNet]
  [$flop findITerm SI] disconnect
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  list $link $data
}

proc undo_rewire { flop after link data } {
  [$flop findITerm SI] disconnect
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $data
  [$after findITerm SI] connect $link
}

proc shift_hold { flop after } {
  expr { min([get_property [get_pins [$flop getName]/SI] slack_min],
             [get_property [get_pins [$after getName]/SI] slack_min]) }
}

# each loose flop goes between two neighbours of its own clock's chains, within reach. Links whose flops share its
# leaf come first, then its clock gate or buffer, then the shortest detour. Each is connected on trial and timed in
# shift at both corners before the changed nets have wires, and the first that holds the margin is kept. The routed
# hold came out up to 8 ps below the trial's, so the margin carries that. A synchroniser's first stage keeps its
# second stage right behind it.
set reach $::env(ECO_SCAN_REACH)
set margin $::env(ECO_SCAN_HOLD_MARGIN)
set tries $::env(ECO_SCAN_TRIES)
set joins {}
set changed_nets [dict create]
foreach flop $loose {
  set leaf [[$flop findITerm CLK] getNet]
  set parent [clock_parent $flop]
  set candidates {}
  dict for {chain flops} $chains {
    if { [dict get $chain_clock $chain] != [clock_port $flop] } {
      continue
    }
    for { set index 0 } { $index < [llength $flops] - 1 } { incr index } {
      set before [lindex $flops $index]
      set after [lindex $flops [expr { $index + 1 }]]
      if { [string match *meta_q* [$before getName]] } {
        continue
      }
      set detour [expr { [distance $before $flop] + [distance $flop $after] }]
      if { $detour > $reach } {
        continue
      }
      set shared_leaf 0
      set shared_parent 0
      foreach neighbour [list $before $after] {
        incr shared_leaf [expr { [[$neighbour findITerm CLK] getNet] == $leaf }]
        incr shared_parent [expr { [clock_parent $neighbour] == $parent }]
      }
      lappend candidates [list [expr { -$shared_leaf }] [expr { -$shared_parent }] $detour $chain $index]
    }
  }
  if { [llength $candidates] == 0 } {
    utl::error FLW 923 "no chain link within $reach um of [$flop getName]"
  }
  set ranked [lsort -real -index 2 $candidates]
  foreach key {1 0} {
    set ranked [lsort -integer -index $key $ranked]
  }

  set best ""
  set best_hold ""
  foreach candidate [lrange $ranked 0 [expr { $tries - 1 }]] {
    lassign $candidate leaf_key parent_key detour chain index
    set after [lindex [dict get $chains $chain] [expr { $index + 1 }]]
    lassign [rewire $flop $after] link data
    set hold [shift_hold $flop $after]
    undo_rewire $flop $after $link $data
    puts [format "trial %s before %s: hold %.1f ps, detour %.1f um" [$flop getName] [$after getName] $hold $detour]
    if { $best_hold == "" || $hold > $best_hold } {
      set best $candidate
      set best_hold $hold
    }
    if { $hold >= $margin } {
      break
    }
  }
  lassign $best leaf_key parent_key detour chain index
  set flops [dict get $chains $chain]
  set before [lindex $flops $index]
  set after [lindex $flops [expr { $index + 1 }]]
  lassign [rewire $flop $after] link data
  foreach net [list $link $data [[$flop findITerm QN] getNet]] {
    dict set changed_nets [$net getName] $net
  }
  dict set chains $chain [linsert $flops [expr { $index + 1 }] $flop]
  note [format "join %s: chain %d after %s and before %s, %d of 2 on its leaf, %d under its clock parent, detour %.1f um, trial hold %.1f ps, %d candidates" \
    [$flop getName] $chain [$before getName] [$after getName] [expr { -$leaf_key }] [expr { -$parent_key }] $detour \
    $best_hold [llength $candidates]]
  note "  [$flop getName]/SI from [$data getName] to [$link getName], [$after getName]/SI from [$link getName] to [[[$flop findITerm QN] getNet] getName]"
  lappend joins [list $flop $chain $before $after]
}
note "nets changed: [lsort [dict keys $changed_nets]]"

# only the changed nets are routed again; cells and fill stay where they are
global_route -start_incremental
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

set chains [trace_chains]
set chain_lengths {}
dict for {chain flops} $chains {
  lappend chain_lengths [llength $flops]
}
note "chains after: $chain_lengths"
write_chains $chains $::env(ECO_CHAINS)

# shift timing of the new links at both corners, on the extracted wires
extract_parasitics -for_timing -ext_model_file $rules
foreach join $joins {
  lassign $join flop chain before after
  foreach pin [list [$flop getName]/SI [$after getName]/SI] {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    note [format "shift %-48s setup %8.1f ps hold %6.1f ps" $pin $setup $hold]
  }
}
close $summary
foreach join $joins {
  lassign $join flop chain before after
  foreach pin [list [$flop getName]/SI [$after getName]/SI] {
    foreach corner {slow fast} {
      report_checks -path_delay min -corner $corner -through [get_pins $pin] -format full_clock_expanded >> $::env(ECO_REPORT)
      report_checks -path_delay max -corner $corner -through [get_pins $pin] >> $::env(ECO_REPORT)
    }
  }
}

write_db $::env(ECO_OUTPUT)
