# The port cells go back to the legaliser. The tree builder moves clock gates towards their registers, so the gates
# among them are legalised here and then held, to stay at their pins.
foreach inst $::bse_port_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
set held 0
foreach inst $::bse_port_cells {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "port registers: $held clock gates held at their pins"

# With PORT_REGISTER_HOLD set, the registers stay held as well. With the small tree cells at 667 ps, leaf buffers and
# the hold buffers of the port inputs filled the north-west corner after the tree, and legalising pushed
# u_ingest.gate_en_q 23.6 um from est_tvalid.
if { [info exists ::env(PORT_REGISTER_HOLD)] } {
  set held 0
  foreach inst $::bse_port_cells {
    set master [$inst getMaster]
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "port registers: $held registers held at their pins"
}

# chains stitched by location
source $::env(BSE_ROOT)/scripts/scan_stitch.tcl
