# Chains traced from each scan input port of a database through the scan inputs of its flops to the scan output,
# written as the chain lengths and then a line "CHAIN POSITION NAME" for every flop in shift order.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc is_scan_flop { inst } {
  string match SDF* [[$inst getMaster] getName]
}

# the scan flops and output ports that a link reaches, through the buffers and inverters that repair put in it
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

set chains [dict create]
set chain 0
while { [set port [$block findBTerm "scan_in\[$chain\]"]] != "NULL" } {
  set flops {}
  set net [$port getNet]
  while { 1 } {
    set loads [link_loads $net]
    if { [llength $loads] != 1 } {
      puts "chain $chain has [llength $loads] scan loads after [llength $flops] flops"
      exit 1
    }
    lassign [lindex $loads 0] kind load
    if { $kind == "port" } {
      if { [$load getName] != "scan_out\[$chain\]" } {
        puts "chain $chain ends at [$load getName]"
        exit 1
      }
      break
    }
    lappend flops $load
    set net [[$load findITerm QN] getNet]
  }
  dict set chains $chain $flops
  incr chain
}
if { $chain == 0 } {
  puts "no scan_in port"
  exit 1
}

set out [open $::env(CHAIN_FILE) w]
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
puts "[dict size $chains] chains traced into $::env(CHAIN_FILE)"
