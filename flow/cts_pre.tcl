# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# memory clock pins leave their nets for the tree and are hung on it afterwards, so that the builder balances no macro tree of its own
set ::memory_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set ::memory_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "memory clock pins taken off the clock nets: [dict size $::memory_clock_nets]"
